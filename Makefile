# Mealhada-SPMV

.DEFAULT_GOAL := place

include flow/flow.mk
