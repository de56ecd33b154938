# Spare-cell base: release 1.3 at 1.0625 GHz with spare cells placed after
# global placement and the identifier's revision bits on tie cells
VARIANT_PATCHES := variants/sp/rtl.patch variants/sp/design.patch
VARIANT_TOP_FILES := rtl/top/lc_revision.v
VARIANT_DEFINES := LC_REVISION_TIE_CELLS=1
VARIANT_STAGES := 7s_spares
VARIANT_CHECKS := equiv-release-1-3 check-spares

# The spares of each level against their plan, and kept in the final layout
.PHONY: check-spares
check-spares: route-lc_slice route-lc_top
	@failed=""; \
	for level in lc_slice lc_top; do \
	  python3 scripts/spare_report.py $(BUILD)/$$level/pnr/reports/spares.tsv --def $(BUILD)/$$level/final/$$level.def \
	    --report $(BUILD)/$$level/final/spares.txt || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL spares of:$$failed"; exit 1; fi
