`verilator_config
// the shared package holds sizes for every block
lint_off -rule UNUSEDPARAM -file "*/rtl/pie_pkg.sv"
