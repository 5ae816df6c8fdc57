Run 16: the ECO nonfinite on both grades' release 1.2 databases
===============================================================

Release 1.3 adds STATUS bit 6 (nonfinite) as a functional ECO on each grade's released database. The
architecture's section "Functional ECO: non-finite result status (release 1.3)" gives the change and
the rules, and doc/design_review.rst (R27 to R33) the review. The base stays as released: rtl/, tb/,
model/, tests/cases, flow/ and signoff/mealhada_spmv.toml with its includes are those of 5b3a9b9, the
commit of release 1.2.

This run used the release 1.2 builds themselves as the bases: run 15's folder for the 900 MHz grade
and run 14's for the 1.0 GHz grade, reached through build/flow and build/flow-1000 in /work/main
(build/ linked to /var/cache/r13, whose flow and flow-1000 link to /var/cache/rel12_900/flow and
/var/cache/rel12_1000/flow-1000). make saw every base stage up to date and rebuilt none of them. The
ECO's folders are build/flow/nonfinite and build/flow-1000/nonfinite. Every OpenROAD session ran with
the 14 threads of flow/flow.mk.

The ECO
-------

eco/nonfinite holds the RTL change (rtl.patch: the event flop in spmv_permute, accumulator and
payload bit in spmv_cdc, bit 6 of STATUS and its read in spmv_apb, and the wiring in the top), the
bench and model changes (tb.patch, model.patch), the ECO script and its make file (eco.mk, included by
the Makefile). ``make eco_sources`` copies rtl/, tb/ and model/ into the ECO's folder, patches the
copies, writes the cases with the patched case writer (24 cases, two of them new: nonfinite and
nonfinite_traffic) and the ECO's design description. ``make eco_views`` synthesizes the patched RTL
with flow/synth.tcl for equivalence, runs the ECO script on the base's final.odb, then the flow's own
routing ECO, final database, GDS and views on the result.

The script (eco/nonfinite/eco.tcl) adds 19 hand-mapped cells: four SDFHx1 flops named as the patched
RTL's synthesis names them, and 15 gates (two OR5 and a NOR2 for the exponent test, an inverter,
AO22, AND2, AO21 and two inverters for the accumulator and payload, AO21, NAND2, AOI21 and a BUFx2
for bit 6, a NOR2 and an OR2 behind the read mux's bit 6). Every tap on the base is found by a rule
and checked (the reset term and the answer terms from the x format bit's gates, STATUS bit 5's gates
for the write and round terms, read bit 5's gate for the STATUS select), and the script stops if a
base does not have that structure. Each cell takes the free run nearest the centre of the base cells
that it connects to, under filler and decap cells only. The fillers that it overlaps are removed and
the gap is filled again (26 and 25 fillers replaced at 900 MHz and 1.0 GHz). Each flop joins the clock
net of its sibling (m_res_tdata[26], pending_x_format, round_x_format, status_errors[5]) and is
stitched in front of the nearest scan flop of its clock. The script then routes, and writes
scan_chains.txt again from the stitched database (eco/nonfinite/chains.tcl):

.. code-block:: text

   ECO nonfinite: 19 cells added, 26 filler cells under them removed
   ECO nonfinite: 50 nets to route: ...
   ECO nonfinite: 0 router markers
   Scan chain 0: clk, 1413 flops, parity 1
   Scan chain 4: clk, 1412 flops, parity 0
   Scan chain 7: pclk, 59 flops, parity 1

The detailed route works on the whole block. It read 603,144 guides, left 258 markers after its first
iteration, 122 after the third and none after the fifth (900 MHz; 1.0 GHz: 256, 120, then 0 after the
sixth). The script's session took 714 s at 26.9 GB peak at 900 MHz on an otherwise idle machine, and
1,025 s at 27.2 GB at 1.0 GHz beside the 900 MHz sign-off run (R31).

What failed first and what changed
----------------------------------

The first version of the script had no buffer on the write data and no setup step.

- At 900 MHz the sign-off's slack check read setup +72.331 ps against the base's recorded +72.727 ps,
  which fails the variant's goal (R32). The worst path is the base's (u_gather.iss_same_bank into the
  decoder's clock-gate enable), not the ECO's. Its launch clock arrived 0.5 ps later: the router had
  rerouted clock trunks near the new cells (clk, clk_regs, clknet_0_clk_regs, clknet_1_0_0_clk_regs,
  the lanes' gclk nets), and clkbuf_3_2_0_clk_regs took 44.1 ps against 43.6 ps. Of the 105 nets whose
  wiring differed from the base, about 40 were clock nets that no new cell touches. The same check
  read hold +5.4 ps at FF on s_apb_pwdata[6] into the new status flop.
- At 1.0 GHz the flow's routing ECO found hold 4.3 ps on the same path under its 5 ps target, added
  three hold buffers and began a detailed route of its own. That route overlapped the 900 MHz ECO's
  second route and was stopped with it, before either reached its peak.

Two changes followed, both in eco/nonfinite: a BUFx2 between the write data's input buffer and the new
status gate, and eco/nonfinite/setup_swap.tcl after the ECO's route. The swap step times the routed
ECO at SS with its own extraction and, while an endpoint lies under the base's recorded setup slack
plus 1 ps, swaps the slowest stage of its worst path to the SLVT twin of its cell, in place (same
outline and pin shapes, so no wire changes):

.. code-block:: text

   ECO setup swap: u_decoder.u_store_gate.u_icg/ENA at 72.3 ps, u_gather.iss_same_bank\[0\]\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL (stage 106.2 ps)
   ECO setup swap: g_lane[5].u_lane.u_clock_gate.u_icg/ENA at 73.7 ps, u_permute.logic_649 INVx3_ASAP7_75t_R to INVx3_ASAP7_75t_SL (stage 96.0 ps)
   ECO setup swap: 2 cells swapped, setup 72.3 to 78.2 ps at SS against a target of 73.7 ps

   ECO setup swap: g_lane[7].u_lane.u_fadd.add2_sum[26]$_DFF_P_/D at 1.9 ps, g_lane\[7\].u_lane.u_fadd.add1_shift\[0\]$_DFF_P_ SDFHx2_ASAP7_75t_L to SDFHx2_ASAP7_75t_SL (stage 72.8 ps)
   ECO setup swap: 1 cells swapped, setup 1.9 to 3.8 ps at SS against a target of 3.1 ps

The flow's routing ECO then found nothing to mend in either grade (900 MHz: setup 78.2 ps, hold 5.5 ps;
1.0 GHz: setup 3.8 ps, hold 9.5 ps, both corners loaded), and its check passed in both modes at both
corners.

Sign-off
--------

``make eco_signoff`` and ``make GRADE=1000 eco_signoff`` ran the signoff command with --record as
mealhada_spmv-nonfinite and mealhada_spmv-1000-nonfinite (signoff/grade_900-nonfinite.toml and
grade_1000-nonfinite.toml, included through the configuration's grade variable), with the own checks
on the same build.

- 1.0 GHz: ``SIGNOFF PASS mealhada_spmv-1000-nonfinite: 30 passed; not applicable: antenna, rebuilt,
  levels, record``, 19 figures written to runs/signoff.csv, faults 7 of 7 (the base's five, the
  planted period, and nonfinite_not_cleared caught by the bench), 3,066 s. Own checks 7 of 7.
- 900 MHz: the first run passed 29 checks and failed faults on the configuration (``each [[fault]]
  needs a name, or a patch, of its own``); the fault got its name, and ``--only faults`` with its own
  --out then passed 6 of 6 in 127 s. Own checks 7 of 7. The figures recorded by that run are those in
  runs/signoff.csv.

Both runs found, besides the goals: frozen 7 of 7 (ports, placement, pins, pin order, outline, M8 and
M9 unchanged), equiv 6 of 6 against the patched RTL's netlist (9,937 registers), rtl, gatesim, lvs
and routing passed, drc 0 judged markers in its 56 windows, and the bench, coverage (99.7% lines,
99.3% branches) and mutants (28 of 30 and 19 of 20, the three survivors of the base: spmv_fmul.sv
line 122, spmv_cdc.sv line 72 and spmv_fadd.sv line 47) on the patched RTL and bench.

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz base (record)
     - 900 MHz ECO
     - 1.0 GHz base (record)
     - 1.0 GHz ECO
   * - setup at SS, func (ps)
     - +72.727
     - +78.163
     - +2.083
     - +3.768
   * - hold, worst corner (ps)
     - +9.892
     - +10.182
     - +9.460
     - +9.528
   * - cells added, removed, resized, moved
     - 
     - 19, 0, 2, 0
     - 
     - 19, 0, 1, 0
   * - nets rerouted
     - 
     - 106
     - 
     - 102
   * - cell area (um2)
     - 8,905.3
     - 8,908.06
     - 8,938.06
     - 8,940.82
   * - power at TT, workload (mW)
     - 64.7202
     - 64.7248
     - 70.1593
     - 70.1645
   * - IR drop
     - 1.11%
     - 1.11%
     - 1.01%
     - 1.01%
   * - wire length (um)
     - 356,397
     - 356,605
     - 358,016
     - 358,265
   * - synthesized cells
     - 53,232
     - 53,338
     - 53,232
     - 53,338

The abstract of each ECO'd build equals release 1.1's (lef_compare.py: 654 pins with 687 shapes and
the same obstructions on every layer); its LEF differs from the base's in no line, so no obstruction
changed.

Measured with eco/nonfinite/measure.sh on the 900 MHz build (every endpoint's worst path on base and
ECO with each build's SPEF): the ECO's own paths (13 endpoints in func) have setup +476.6 ps at SS and
hold +15.9 ps at FF; the new flops' clock arrives within 0.21 ps of the flop whose clock net each
joined (ev_nonfinite +0.00 against m_res_tdata[26], pending_nonfinite +0.03, round_nonfinite -0.01,
status_errors[6] +0.21 ps, at SS); hold buffers 4,604 in base and ECO (the ECO's BUFx2 is not a hold
buffer by tests/own/hold_buffers.tcl's rule).

drc windows
-----------

The ECO touched 100 of the die's 280 windows at 900 MHz by eco/nonfinite/eco_windows.py's count
(added cells and the wires and vias that only one of the two DEFs has), most of them on the rerouted
clock trunks and lane clock nets. The sign-off run's draw judged 30 of them. With draws 1 to 12
(eco/nonfinite/drc_draws.sh 900 1 12, each 0 judged markers) 96 were judged, and with draws 13 to
20 (each 0 judged markers) 99: only window (17,1), in the south-east corner, was judged by no draw,
so eco_windows.py failed on it, as it must. Draws 21 to 23 at 900 MHz and the 1.0 GHz grade's draws
(seeds 1 to 12) were queued on the same builds when the machine that held them was replaced; their
outputs and the builds went with it, so no figure of theirs is given here. R30 stays open for this
run: the draws are repeated on the release runs' ECO'd builds, which must match this run's record
(the run records of release 1.3).

Machine
-------

The builds of this run (the release 1.2 folders under /var/cache) were lost when the machine was
replaced after the run. Its record rows in runs/signoff.csv, the ECO's scripts and the figures above
are what remains; the release runs of release 1.3 rebuild both bases and both ECOs from a clean
checkout.
