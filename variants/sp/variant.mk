# Spare-cell base: release 1.3 at 1.0625 GHz with spare cells placed after
# global placement and the identifier's revision bits on tie cells
VARIANT_PATCHES := variants/sp/rtl.patch variants/sp/design.patch
VARIANT_TOP_FILES := rtl/top/lc_revision.v
VARIANT_DEFINES := LC_REVISION_TIE_CELLS=1
VARIANT_STAGES := 7s_spares
VARIANT_CHECKS := equiv-release-1-3 check-spares
