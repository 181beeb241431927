# ----------------------------------------------------------------------------
# correlator_gate.sby : correlator behind its clock gate against a free clock
# ----------------------------------------------------------------------------

[options]
mode prove
depth 6
multiclock on

[engines]
smtbmc z3

[script]
read_slang --top correlator_gate_miter icg_model.sv ffd_icg.sv ffd_bin_feed.sv ffd_correlator.sv mutant.sv miter.sv
prep -top correlator_gate_miter
# the bin feed's own overflow check is not part of the equivalence
chformal -remove a:src=ffd_bin_feed.sv*
# An index past the end of a vector reads 0 in both copies, not two free values.
# The flop that divides the solver's clock keeps its undefined clock pin,
# which stands for that clock until multiclock maps it.
chtype -map $shiftx $shift
setundef -undriven -zero * c:$driver$clk %d
setundef -zero * c:$driver$clk %d
setundef -zero -init * c:$driver$clk %d

[files]
icg_model.sv
ffd_icg.sv
ffd_bin_feed.sv
ffd_correlator.sv
mutant.sv
miter.sv
equal.svh
