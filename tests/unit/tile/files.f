// pie_tile unit testbench sources, paths from the repository root
rtl/pie_pkg.sv
rtl/pie_clock_gate.sv
rtl/pie_element.sv
rtl/pie_tile.sv
tests/unit/tile/pie_tile_unit_tb.sv
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
