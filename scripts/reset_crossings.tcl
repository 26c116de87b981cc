foreach library $::env(LIBERTY) {
  yosys read_liberty -lib $library
}
yosys read_slang --top $::env(TOP) {*}$::env(RTL_FILES)
yosys hierarchy -top $::env(TOP)

# functional mode: assertions out, test_mode tied low, memories as flops
yosys proc
yosys chformal -remove
yosys flatten
yosys connect -set test_mode 1'b0
yosys opt_expr
yosys opt_clean
yosys memory -nomap
yosys memory_map
yosys opt_expr
yosys opt_clean

yosys write_json $::env(NETLIST)
