# ----------------------------------------------------------------------------
# cell_models.tcl : functional ASAP7 cell models from the kit's Liberty
# ----------------------------------------------------------------------------

yosys -import
source flow/settings.tcl

# Functions are the same at every corner, so the typical views serve.
set model_file $::env(SCAN_CELL_MODELS)

# The clock gates have only a state table, which read_liberty cannot model, so they
# are dropped here and get their own model beside the netlist.
foreach lib $cell_libs(TT) {
    read_liberty -ignore_miss_func $lib
}

write_verilog -noattr $model_file
