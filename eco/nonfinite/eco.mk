# ECO nonfinite (release 1.3): STATUS bit 6 on the grade's routed base
#
# The base's sources and scripts stay as they are. The patches go to copies in the ECO's folder,
# build/flow/nonfinite or build/flow-1000/nonfinite, with a copy of the cases written by the
# patched case writer. The flow's own synthesis makes the patched RTL's netlist for equivalence,
# and the ECO script edits the base's final database into that folder's route.odb, from which the
# flow's routing ECO, final database, GDS and views are made as for the base.

ECO_DIR := $(FLOW_DIR)/nonfinite
ECO_NAME := $(SIGNOFF_NAME)-nonfinite
ECO_LOG := $(ECO_DIR)/logs
ECO_PATCHES := eco/nonfinite/rtl.patch eco/nonfinite/tb.patch eco/nonfinite/model.patch
ECO_RTL_FILES := $(addprefix $(ECO_DIR)/,$(RTL_FILES))
ECO_SOURCES := $(RTL_FILES) tb/tb_mealhada_spmv.sv $(wildcard model/*.py) $(ECO_PATCHES) eco/nonfinite/eco_design.py

# The flow's stages from route.odb on, in the ECO's folder. route.odb is the ECO script's output,
# so the sub-make takes it as it is (-o) and never looks at the stages before it.
ECO_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" GRADE=$(GRADE)

.PHONY: eco_sources eco_synth eco_route eco_views eco_function eco_signoff eco_release

# Patched copies and their cases
$(ECO_DIR)/sources.done: $(call flow_hash,$(ECO_SOURCES))
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/model $(ECO_DIR)/cases $@
	mkdir -p $(ECO_LOG)
	cp -r rtl tb model $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do \
	  patch --quiet --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO_DIR) < $$patch || exit 1; \
	done
	cd $(ECO_DIR)/model && python3 make_cases.py --out ../cases > ../logs/cases.log
	python3 eco/nonfinite/eco_design.py design.json $(CLOCK_PERIOD_PS) $(ECO_DIR) $(ECO_DIR)/design.json
	touch $@
eco_sources: $(ECO_DIR)/sources.done

# The patched RTL's netlist, by the flow's synthesis rule in the ECO's folder
eco_synth: $(ECO_DIR)/sources.done
	$(ECO_MAKE) synth

# The ECO on the base's final database, then threshold swaps back to the base's recorded setup
# slack (runs/signoff.csv) on the paths that the ECO's route slowed. A failed run leaves no route.odb.
SETUP_RECORD_PS := $(shell awk -F, '$$1 == "$(SIGNOFF_NAME)" && $$2 == "setup_slack_ns" { print $$3 * 1000 }' runs/signoff.csv)
$(FLOW_HASH)/setup_record.vars: FORCE
	@mkdir -p $(dir $@)
	@echo "$(SETUP_RECORD_PS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_DIR)/route.odb: $(call flow_hash,eco/nonfinite/eco.tcl eco/nonfinite/chains.tcl eco/nonfinite/setup_swap.tcl flow/eco.tcl flow/scan.tcl $(FLOW_COMMON) $(FLOW_SDC) $(FLOW_DIR)/final.odb) $(FLOW_HASH)/setup_record.vars
	@[ -n "$(SETUP_RECORD_PS)" ] || { echo "no setup_slack_ns of $(SIGNOFF_NAME) in runs/signoff.csv"; exit 1; }
	mkdir -p $(ECO_LOG)
	rm -f $@
	env FLOW_DIR=$(ECO_DIR) BASE_DB=$(FLOW_DIR)/final.odb \
	  /usr/bin/time -f '%e s elapsed, %M kB peak' -o $(ECO_LOG)/nonfinite.time \
	  $(OPENROAD) -log $(ECO_LOG)/nonfinite.log eco/nonfinite/eco.tcl
	@cat $(ECO_LOG)/nonfinite.time
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_DIR) flow_libs
	env FLOW_DIR=$(ECO_DIR) SETUP_RECORD_PS=$(SETUP_RECORD_PS) \
	  /usr/bin/time -f '%e s elapsed, %M kB peak' -o $(ECO_LOG)/setup_swap.time \
	  $(OPENROAD) -log $(ECO_LOG)/setup_swap.log eco/nonfinite/setup_swap.tcl
	@cat $(ECO_LOG)/setup_swap.time
	cp $(FLOW_DIR)/floorplan.odb $(ECO_DIR)/floorplan.odb
eco_route: $(ECO_DIR)/route.odb

# Routing ECO, final database, GDS and views, as for the base
eco_views: eco_synth $(ECO_DIR)/route.odb
	$(ECO_MAKE) -o $(ECO_DIR)/route.odb views

# signoff's function group on the patched RTL and bench
eco_function: $(ECO_DIR)/sources.done
	signoff run signoff/mealhada_spmv.toml -D grade=$(GRADE)-nonfinite -D flow=$(ECO_DIR) \
	  --only lock,design,bench,coverage,mutants --out build/signoff/$(ECO_NAME)_function

# Sign-off of the ECO'd block with the own checks on the same build
eco_signoff: eco_views
	ECO=nonfinite SIGNOFF_ARGS=--record tests/signoff.sh $(ECO_DIR)
eco_release: eco_views
	ECO=nonfinite SIGNOFF_ARGS=--release tests/signoff.sh $(ECO_DIR)
