# Mealhada-SPMV

.DEFAULT_GOAL := place

include flow/flow.mk

SIGNOFF = signoff run signoff/mealhada_spmv.toml
PYTHON_EXE ?= python3

.PHONY: ci model cases units bench function early picture layout_picture signoff release

# The CI checks, which the README names as the test command
ci:
	tests/ci.sh

# Reference model, its cases and the unit benches
model:
	python3 -m unittest discover -s tests/model

cases:
	cd model && python3 make_cases.py

units:
	tests/unit/lane/run.sh
	tests/unit/gather/run.sh
	tests/unit/regs/run.sh

# Top bench on the RTL: the quick local run, then signoff's function group
bench:
	tests/bench/run.sh

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Constraints and taps on the placed database
early: $(FLOW_DIR)/place.odb
	$(SIGNOFF) --early $(FLOW_DIR)/place.odb --out build/signoff/early

# Placement map coloured by unit, from the latest database
$(FLOW_DIR)/place.def: $(FLOW_DIR)/place.odb
	ODB=$< DEF=$@ $(OPENROAD) flow/def.tcl > /dev/null
picture: $(FLOW_DIR)/place.def
	python3 flow/placement_map.py $< runs/placement.png 600

# Labelled picture of the routed block by unit, from the final DEF (written with final.odb)
layout_picture: $(FLOW_DIR)/final.odb
	$(PYTHON_EXE) flow/layout_picture.py $(FLOW_DIR)/final.def runs/layout.png 900

# The whole sign-off: every stage to GDS and the hand-off views, the signoff command on the result,
# and the project's own checks on the same build. A sign-off run renews runs/signoff.csv; a release
# run compares its figures with that record and allows no open item.
signoff: views
	SIGNOFF_ARGS=--record tests/signoff.sh $(FLOW_DIR)
release: views
	SIGNOFF_ARGS=--release tests/signoff.sh $(FLOW_DIR)
