# ============================================================================
# b0_cell_diff.mk  Cell difference of the stepping B0 patch
# ============================================================================

B0_CELL_LIMIT ?= 200
B0_CELL_WORK  ?= build/decoder/b0_cell_diff

.PHONY: b0-cell-diff

# Both unpackers through synthesis at the slow corner; fails above the limit
b0-cell-diff:
	timeout 1800 tclsh tools/b0_cell_diff.tcl -limit $(B0_CELL_LIMIT) -work $(B0_CELL_WORK)
