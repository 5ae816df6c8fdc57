Run 03: placement after the scan_out fix
========================================

The scan shift check (tests/own/scan_shift.sh) failed on run 02's database: every scan_out bit had
two drivers in the Verilog written from it. The RTL ties scan_out low, synthesis put a BUFx2 between
the tie cell and the port, and the stitching removed only a tie cell that sat directly on the port's
net. The buffer stayed on a net under the port's name. flow/scan.tcl now removes the tie cell and
every buffer behind it once nothing else reads them (commit 2ca93a1).

`make place` with 8 threads, 854 s, 1.66 GB, from the same synthesis as run 02::

    worst slack max 30.9
    tns max 0.0
    worst slack min 13.3
    Design area 11604 um^2 47% utilization.

The floorplan check (`make flow_check`) passed every item on this database: utilization 46.02% at
floorplan, die 190.512 x 136.080 um (1.4000), the bank row and result buffers in place, pins on their
edges on M4 and M5, supply pins on M9 only, 993 reserved M7 tracks each under an obstruction, and
9,933 scan flops in seven clk chains of 1,410 or 1,411 flops and one pclk chain of 58. The SLVT share
was 0 of 53,116 standard cells (52,932 LVT, 184 RVT).
