$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/empty.v
$SCAN_CELLS/asap7sc7p5t_AO_LVT.v
$SCAN_CELLS/asap7sc7p5t_INVBUF_LVT.v
$SCAN_CELLS/asap7sc7p5t_OA_LVT.v
$SCAN_CELLS/asap7sc7p5t_SEQ_LVT.v
$SCAN_CELLS/asap7sc7p5t_SIMPLE_LVT.v
$SCAN_CELLS/empty_LVT.v
tb/models/fakeram_256x128.sv
$SCAN_BANK_NETLIST
tb/scan/rob_scan_tb.sv
