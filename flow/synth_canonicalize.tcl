# Register arrays kept as registers under their RTL names
# Yosys reads each unpacked array as a memory, and its coarse passes then widen
# one of two words into a single word (product[1][0] becomes product[0][32])
# and fold the register after a ROM into its address. The final netlist then
# names those flops otherwise than the RTL does. Mapping the arrays to
# registers here, before any memory pass, keeps one flop per RTL bit under
# the RTL's array and bit index. The NCO's table stays logic, as it would be
# after the ROM's own mapping.
# (proc is Tcl's own command here, so each pass is called through yosys.)
yosys proc -norom
yosys memory_collect
yosys memory_map
yosys opt_clean
