# Mealhada-SPMV

.DEFAULT_GOAL := place

include flow/flow.mk
include eco/nonfinite/eco.mk

# The sign-off configuration at the selected grade (GRADE in flow/flow.mk)
SIGNOFF = signoff run signoff/mealhada_spmv.toml -D grade=$(GRADE) -D flow=$(FLOW_DIR)
SIGNOFF_OUT = build/signoff/$(SIGNOFF_NAME)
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
	tests/unit/framing/run.sh
	tests/unit/gather/run.sh
	tests/unit/regs/run.sh

# Top bench on the RTL: the quick local run, then signoff's function group
bench:
	tests/bench/run.sh

function: $(GRADE_DESIGN)
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)_function

# Constraints and taps on the placed database
early: $(FLOW_DIR)/place.odb $(GRADE_DESIGN)
	$(SIGNOFF) --early $(FLOW_DIR)/place.odb --out $(SIGNOFF_OUT)_early

# Placement map coloured by unit, from the latest database (runs/placement_1000.png for the 1.0 GHz grade)
$(FLOW_DIR)/place.def: $(FLOW_DIR)/place.odb
	ODB=$< DEF=$@ $(OPENROAD) flow/def.tcl > /dev/null
picture: $(FLOW_DIR)/place.def
	python3 flow/placement_map.py $< runs/placement$(GRADE_TAG).png 600

# Labelled picture of the routed block by unit, from the final DEF (written with final.odb);
# runs/layout_1000.png for the 1.0 GHz grade
layout_picture: $(FLOW_DIR)/final.odb
	$(PYTHON_EXE) flow/layout_picture.py $(FLOW_DIR)/final.def runs/layout$(GRADE_TAG).png 900

# The whole sign-off: every stage to GDS and the hand-off views, the signoff command on the result,
# and the project's own checks on the same build. A sign-off run renews runs/signoff.csv; a release
# run compares its figures with that record and allows no open item. A release signs off the base
# and then its ECO (eco/nonfinite/eco.mk), each with its own checks.
signoff: views $(GRADE_DESIGN)
	SIGNOFF_ARGS=--record tests/signoff.sh $(FLOW_DIR)
release: views $(GRADE_DESIGN)
	SIGNOFF_ARGS=--release tests/signoff.sh $(FLOW_DIR)
	$(MAKE) --no-print-directory eco_release
