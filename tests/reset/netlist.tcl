# ==============================================================================
# netlist.tcl : function-mode netlist for the reset cone check
# ==============================================================================

set top          $::env(RESET_TOP)
set cell_models  $::env(RESET_CELLS)
set netlist_file $::env(RESET_NETLIST)

# ==============================================================================
# Read and elaborate
# ==============================================================================

foreach file $::env(RESET_RTL) {
  yosys read_verilog -defer -sv $file
}
foreach file $cell_models {
  yosys read_verilog -sv $file
}

# Macros stay black boxes, since every pin is sampled at a clock edge
foreach file $::env(RESET_MACROS) {
  yosys read_verilog -lib $file
}
yosys hierarchy -check -top $top
yosys proc

# Arrays become flops here, each register named after the signal it drives
yosys memory
yosys opt_clean
yosys rename -wire -suffix _reg t:\$*dff* t:\$*dlatch*
yosys flatten

# ==============================================================================
# Function mode
# ==============================================================================

# A plain connect -set would also cut the flattened copies of test_mode
# loose, so -nounset is kept.
yosys delete -port $top/test_mode
yosys connect -nounset -set test_mode 1'b0
yosys opt -keepdc
yosys opt_clean

# Names for flops split by opt
yosys rename -wire -suffix _reg t:\$*dff* t:\$*dlatch*

yosys write_json $netlist_file
puts "RESET NETLIST DONE"
