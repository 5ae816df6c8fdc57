# Physical flow: make synth, floorplan, pdn, place, cts, global_route, route, final, gds, views

# Speed grade: the one variable that selects it (make GRADE=1000 ...). 900 is the default grade,
# released as 1.1: 1.111 ns, build/flow, the bare sign-off name mealhada_spmv. 1000 is the 1.0 GHz
# grade: 1.000 ns, build/flow-1000, the sign-off name mealhada_spmv-1000. The figures that follow
# the period come from the one table in flow/grade.sh; every setting of the fast grade is taken only
# when GRADE selects it.
GRADE ?= 900
CLOCK_PERIOD_PS := $(shell flow/grade.sh $(GRADE) period_ps)
ifeq ($(CLOCK_PERIOD_PS),)
$(error GRADE is 900 or 1000, not $(GRADE))
endif
GRADE_SUFFIX := $(shell flow/grade.sh $(GRADE) suffix)
SIGNOFF_NAME := $(shell flow/grade.sh $(GRADE) name)
# The grade's build folder, unless FLOW_DIR is given on the command line: a FLOW_DIR exported by an
# outer make of the other grade (make ci runs make GRADE=1000) must not be taken.
ifneq ($(origin FLOW_DIR),command line)
FLOW_DIR := build/flow$(GRADE_SUFFIX)
endif
# One thread count for every stage, so that a rebuild gives the same layout: detailed routing and
# placement depend on it. Not taken from the machine; a run at another count is another layout.
THREADS = 14
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
RTL_FILES ?= $(shell python3 flow/rtl_files.py files)
RTL_INCLUDES ?= $(shell python3 flow/rtl_files.py inc)
RTL_DEFINES ?= $(shell python3 flow/rtl_files.py defines)
# Read design.json once
RTL_FILES := $(RTL_FILES)
RTL_INCLUDES := $(RTL_INCLUDES)
RTL_DEFINES := $(RTL_DEFINES)
export GRADE FLOW_DIR THREADS PLATFORM_DIR CLOCK_PERIOD_PS RTL_FILES RTL_INCLUDES RTL_DEFINES

# The grade's design description for signoff: design.json itself for the default grade, a copy with
# clk at the grade's period for the fast one (flow/grade_design.py). Pictures of the fast grade are
# runs/placement_1000.png and runs/layout_1000.png.
ifeq ($(GRADE),900)
GRADE_DESIGN = design.json
GRADE_TAG =
else
GRADE_DESIGN = $(FLOW_DIR)/design.json
GRADE_TAG = _$(GRADE)
$(GRADE_DESIGN): design.json flow/grade_design.py flow/grade.sh
	@mkdir -p $(dir $@)
	python3 flow/grade_design.py design.json $(CLOCK_PERIOD_PS) $@
endif
export SIGNOFF_NAME
grade_design: $(GRADE_DESIGN)

FLOW_HASH = $(FLOW_DIR)/hash
FLOW_LOG = $(FLOW_DIR)/logs
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
RUN_TIMED = /usr/bin/time -f '%e s elapsed, %M kB peak' -o $(FLOW_LOG)/$(notdir $@).time

# A stage reruns only when the content of an input changes: each input has a
# hash file that is rewritten only when its checksum differs.
flow_hash = $(patsubst %,$(FLOW_HASH)/%.sha,$(1))
$(FLOW_HASH)/%.sha: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Settings that select the RTL are hashed too
$(FLOW_HASH)/synth.vars: FORCE
	@mkdir -p $(dir $@)
	@echo "$(RTL_FILES) | $(RTL_INCLUDES) | $(RTL_DEFINES) | $(CLOCK_PERIOD_PS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:
.PHONY: FORCE grade_design flow_libs synth floorplan pdn place cts global_route route eco final gds netlist lef spef lib sdc views flow_check clean_flow

# Liberty copies, unzipped for ABC
FLOW_LIB_STAMP = $(FLOW_DIR)/lib/.copied
$(FLOW_LIB_STAMP):
	@mkdir -p $(FLOW_DIR)/lib $(FLOW_LOG)
	for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*VT_*_nldm_2*.lib*; do \
	  name=$$(basename $$lib .gz); \
	  case $$lib in *.gz) gzip -dc $$lib > $(FLOW_DIR)/lib/$$name ;; *) cp $$lib $(FLOW_DIR)/lib/$$name ;; esac; \
	done
	touch $@
flow_libs: $(FLOW_LIB_STAMP)

FLOW_COMMON = flow/platform.tcl flow/flow_common.tcl
FLOW_SDC = flow/func.sdc flow/shift.sdc

$(FLOW_DIR)/synth.v: $(call flow_hash,flow/synth.tcl flow/platform.tcl $(RTL_FILES)) $(FLOW_HASH)/synth.vars $(FLOW_LIB_STAMP)
	@mkdir -p $(FLOW_LOG)
	$(RUN_TIMED) yosys -q -l $(FLOW_LOG)/synth.log -c flow/synth.tcl
	@cat $(FLOW_LOG)/$(notdir $@).time
synth: $(FLOW_DIR)/synth.v

# OpenROAD stages: each reads the checkpoint before it and writes its own. The databases hold no
# constraints, so floorplan and pdn don't depend on the SDC.
define openroad_stage
$(FLOW_DIR)/$(1).odb: $(call flow_hash,flow/$(1).tcl $(FLOW_COMMON) $(3) $(2))
	@mkdir -p $(FLOW_LOG)
	$$(RUN_TIMED) $$(OPENROAD) -log $(FLOW_LOG)/$(1).log flow/$(1).tcl
	@cat $$(FLOW_LOG)/$$(notdir $$@).time
$(1): $(FLOW_DIR)/$(1).odb
endef

$(eval $(call openroad_stage,floorplan,$(FLOW_DIR)/synth.v,flow/scan.tcl))
$(eval $(call openroad_stage,pdn,$(FLOW_DIR)/floorplan.odb,))
$(eval $(call openroad_stage,place,$(FLOW_DIR)/pdn.odb,flow/scan.tcl $(FLOW_SDC)))

# The tree and functional repair, then hold repair in shift mode in a session of its own
FLOW_HOLD = flow/hold_margins.tcl flow/endpoint_paths.tcl
$(FLOW_DIR)/cts.odb: $(call flow_hash,flow/cts.tcl flow/cts_shift.tcl flow/scan.tcl $(FLOW_HOLD) $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/place.odb)
	@mkdir -p $(FLOW_LOG)
	$(RUN_TIMED) $(OPENROAD) -log $(FLOW_LOG)/cts.log flow/cts.tcl
	@cat $(FLOW_LOG)/$(notdir $@).time
	/usr/bin/time -f '%e s elapsed, %M kB peak' -o $(FLOW_LOG)/cts_shift.time $(OPENROAD) -log $(FLOW_LOG)/cts_shift.log flow/cts_shift.tcl
	@cat $(FLOW_LOG)/cts_shift.time
cts: $(FLOW_DIR)/cts.odb

# Global route with functional repair, then hold repair in shift mode in a session of its own
$(FLOW_DIR)/global_route.odb: $(call flow_hash,flow/global_route.tcl flow/global_route_shift.tcl $(FLOW_HOLD) $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/cts.odb)
	@mkdir -p $(FLOW_LOG)
	$(RUN_TIMED) $(OPENROAD) -log $(FLOW_LOG)/global_route.log flow/global_route.tcl
	@cat $(FLOW_LOG)/$(notdir $@).time
	/usr/bin/time -f '%e s elapsed, %M kB peak' -o $(FLOW_LOG)/global_route_shift.time $(OPENROAD) -log $(FLOW_LOG)/global_route_shift.log flow/global_route_shift.tcl
	@cat $(FLOW_LOG)/global_route_shift.time
global_route: $(FLOW_DIR)/global_route.odb
$(eval $(call openroad_stage,route,$(FLOW_DIR)/global_route.odb,$(FLOW_SDC)))

# Timing ECO on the routed database, with new cells and incremental routing: functional mode, then
# shift mode, then functional mode again, which re-times what the shift repairs changed. A session
# that finds nothing to mend copies its input. The result is extracted and timed in both modes at
# both corners, one session each, and the stage fails on a negative slack or a pin over the slew
# limit.
$(FLOW_DIR)/eco.odb: $(call flow_hash,flow/eco.tcl flow/eco_check.tcl flow/slew.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/route.odb)
	@mkdir -p $(FLOW_LOG)
	ECO_MODE=func ECO_IN=route ECO_OUT=eco_func /usr/bin/time -f '%e s elapsed, %M kB peak' -o $(FLOW_LOG)/eco_func.time $(OPENROAD) -log $(FLOW_LOG)/eco_func.log flow/eco.tcl
	@cat $(FLOW_LOG)/eco_func.time
	ECO_MODE=shift ECO_IN=eco_func ECO_OUT=eco_shift /usr/bin/time -f '%e s elapsed, %M kB peak' -o $(FLOW_LOG)/eco_shift.time $(OPENROAD) -log $(FLOW_LOG)/eco_shift.log flow/eco.tcl
	@cat $(FLOW_LOG)/eco_shift.time
	ECO_MODE=func ECO_IN=eco_shift ECO_OUT=eco $(RUN_TIMED) $(OPENROAD) -log $(FLOW_LOG)/eco.log flow/eco.tcl
	@cat $(FLOW_LOG)/$(notdir $@).time
	ECO_MODE=func ECO_EXTRACT=$(FLOW_DIR)/eco.odb ECO_OUT=eco_check $(OPENROAD) -log $(FLOW_LOG)/eco_check_extract.log flow/eco.tcl
	mv $(FLOW_DIR)/eco_check_before.spef $(FLOW_DIR)/eco_check.spef
	pids=; for mode in func shift; do for corner in slow fast; do \
	  THREADS=3 CHECK_MODE=$$mode CHECK_CORNER=$$corner openroad -no_init -no_splash -exit -threads 3 \
	    -log $(FLOW_LOG)/eco_check_$${mode}_$$corner.log flow/eco_check.tcl > /dev/null & pids="$$pids $$!"; \
	done; done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h -e '^ECO check' -e FLOW-ERROR $(FLOW_LOG)/eco_check_*_*.log; \
	if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi
eco: $(FLOW_DIR)/eco.odb
$(eval $(call openroad_stage,final,$(FLOW_DIR)/eco.odb,$(FLOW_SDC)))

# GDS from the final DEF with the platform's layer map
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/gds.py
	$(RUN_TIMED) klayout -zz -rd def_file=$(FLOW_DIR)/final.def -rd out_file=$@ -r flow/gds.py > $(FLOW_LOG)/gds.log
	@cat $(FLOW_LOG)/$(notdir $@).time
gds: $(FLOW_DIR)/final.gds

# Hand-off views, each from the final database in a session of its own. The kit has one set of
# extraction rules, so one SPEF serves every corner.
VIEWS_DIR = $(FLOW_DIR)/views
VIEW_CORNERS = slow typical fast
VIEW_SCRIPTS = flow/views.tcl $(FLOW_COMMON)
RUN_VIEW = $(RUN_TIMED) $(OPENROAD) -log $(FLOW_LOG)/$(notdir $@).log flow/views.tcl

$(VIEWS_DIR)/mealhada_spmv.gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
$(VIEWS_DIR)/mealhada_spmv.v: $(FLOW_DIR)/final.odb $(VIEW_SCRIPTS)
	VIEW=netlist $(RUN_VIEW)
$(VIEWS_DIR)/mealhada_spmv.lef: $(FLOW_DIR)/final.odb $(VIEW_SCRIPTS)
	VIEW=lef $(RUN_VIEW)
$(VIEWS_DIR)/mealhada_spmv.spef: $(FLOW_DIR)/final.odb $(VIEW_SCRIPTS) $(FLOW_SDC)
	VIEW=spef $(RUN_VIEW)

# The netlist without scan is the synthesized one, before the flop swap and the chains
$(VIEWS_DIR)/mealhada_spmv_noscan.v: $(FLOW_DIR)/synth.v
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Hand-off SDC of each mode, and the timing model's SDC, which leaves out the driving cell (it would
# be counted into every arc). Each is read on the final netlist and written back by the timer, so
# that it stands alone, with the port budgets' reference pins resolved.
$(FLOW_DIR)/model_source.sdc: flow/func.sdc
	grep -v '^set_driving_cell' $< > $@
$(VIEWS_DIR)/mealhada_spmv_model.sdc: $(FLOW_DIR)/model_source.sdc $(FLOW_DIR)/final.odb $(VIEWS_DIR)/mealhada_spmv.spef $(VIEW_SCRIPTS) $(FLOW_LIB_STAMP)
	VIEW=sdc SDC_IN=$< SDC_SOURCE='flow/func.sdc, without set_driving_cell,' SDC_OUT=$(notdir $@) $(RUN_VIEW)
$(VIEWS_DIR)/mealhada_spmv_%.lib: $(FLOW_DIR)/final.odb $(VIEWS_DIR)/mealhada_spmv.spef $(VIEWS_DIR)/mealhada_spmv_model.sdc $(VIEW_SCRIPTS) $(FLOW_LIB_STAMP)
	VIEW=liberty CORNER=$* $(RUN_VIEW)

$(VIEWS_DIR)/func.sdc $(VIEWS_DIR)/shift.sdc: $(VIEWS_DIR)/%.sdc: flow/%.sdc $(FLOW_DIR)/final.odb $(VIEWS_DIR)/mealhada_spmv.spef $(VIEW_SCRIPTS) $(FLOW_LIB_STAMP)
	VIEW=sdc SDC_IN=$< SDC_SOURCE=$< SDC_OUT=$(notdir $@) $(RUN_VIEW)

netlist: $(VIEWS_DIR)/mealhada_spmv.v $(VIEWS_DIR)/mealhada_spmv_noscan.v
lef: $(VIEWS_DIR)/mealhada_spmv.lef
spef: $(VIEWS_DIR)/mealhada_spmv.spef
lib: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/mealhada_spmv_$(corner).lib)
sdc: $(VIEWS_DIR)/func.sdc $(VIEWS_DIR)/shift.sdc
views: $(VIEWS_DIR)/mealhada_spmv.gds netlist lef spef lib sdc

# Floorplan and scan targets on the placed design
flow_check: $(FLOW_DIR)/place.odb
	$(OPENROAD) tests/flow/check_floorplan.tcl

clean_flow:
	rm -rf $(FLOW_DIR)
