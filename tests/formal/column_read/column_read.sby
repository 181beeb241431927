# ----------------------------------------------------------------------------
# column_read.sby : column reads against the read-data enable mutant
# ----------------------------------------------------------------------------

[options]
mode prove
depth 8

[engines]
smtbmc z3

[script]
read_slang --top column_read_miter ffd_pkg.sv ffd_rf_2p128.sv ffd_sram_sp128.sv ffd_proj_build.sv mutant.sv macros.sv column_reader.sv miter.sv
prep -top column_read_miter
flatten
# the builder's own checks are not part of the equivalence
chformal -remove a:src=ffd_proj_build.sv*
# Each macro gives both copies the same word, free in every cycle. The
# register equality makes its pins equal in both copies.
connect -set u_mutant.u_build.gen_stream[0].u_ram.macro_data u_original.u_build.gen_stream[0].u_ram.macro_data
connect -set u_mutant.u_build.gen_stream[1].u_ram.macro_data u_original.u_build.gen_stream[1].u_ram.macro_data
connect -set u_mutant.u_build.gen_stream[2].u_ram.macro_data u_original.u_build.gen_stream[2].u_ram.macro_data
connect -set u_mutant.u_build.gen_stream[3].u_ram.macro_data u_original.u_build.gen_stream[3].u_ram.macro_data
connect -set u_mutant.gen_file[0].gen_select.u_file.macro_data u_original.gen_file[0].gen_select.u_file.macro_data
connect -set u_mutant.gen_file[1].gen_select.u_file.macro_data u_original.gen_file[1].gen_select.u_file.macro_data
connect -set u_mutant.gen_file[2].gen_select.u_file.macro_data u_original.gen_file[2].gen_select.u_file.macro_data
connect -set u_mutant.gen_file[3].gen_select.u_file.macro_data u_original.gen_file[3].gen_select.u_file.macro_data
delete t:fakeram7_128x64 t:fakeregfile_128x64
setundef -undriven -anyseq w:u_original.*.macro_data
# An index past the end of a vector reads 0 in both copies, not two free values.
chtype -map $shiftx $shift
setundef -undriven -zero
setundef -zero
setundef -zero -init

[files]
ffd_pkg.sv
ffd_rf_2p128.sv
ffd_sram_sp128.sv
ffd_proj_build.sv
mutant.sv
macros.sv
column_reader.sv
miter.sv
equal.svh
