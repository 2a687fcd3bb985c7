# ------------------------------------------------------------------
# masks.mk  masks that the fix changes against layout L4
# ------------------------------------------------------------------

ECO_MASKS       ?= Metal1 Via1 Metal2 Via2 Metal3
ECO_MASK_BEFORE ?= $(B)/final/$(TOP).gds

# Like the own checks, it names no built file as a prerequisite, so that
# it reads a damaged copy as it stands and never rebuilds the layout
.PHONY: eco-masks
eco-masks:
	@mkdir -p $(E)/reports
	@PDK_ROOT=$(PDK_ROOT) klayout -zz -rd before=$(ECO_MASK_BEFORE) -rd after=$(E)/final/$(TOP).gds \
	    -rd masks="$(ECO_MASKS)" -rd report=$(E)/reports/masks.rpt -r eco/mask_diff.py
