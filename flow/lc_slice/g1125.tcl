# Slice settings of the 1.125 GHz speed grade, read after settings.tcl
# Every value not set here is release 1.3's.
