# Slice settings with signal routing up to M7, one layer above the slice's limit
source flow/levels/rf_slice.tcl
set max_layer M7
