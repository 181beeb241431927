# ----------------------------------------------------------------------------
# lane_valid.sby : correlator against its lane-valid mutant
# ----------------------------------------------------------------------------

[options]
mode prove
depth 2

[engines]
smtbmc z3

[script]
read_slang --top lane_valid_miter ffd_bin_feed.sv ffd_correlator.sv mutant.sv miter.sv
prep -top lane_valid_miter
# the bin feed's own overflow check is not part of the equivalence
chformal -remove a:src=ffd_bin_feed.sv*
# An index past the end of a vector reads 0 in both copies, not two free values.
chtype -map $shiftx $shift
setundef -undriven -zero
setundef -zero
setundef -zero -init

[files]
ffd_bin_feed.sv
ffd_correlator.sv
mutant.sv
miter.sv
equal.svh
