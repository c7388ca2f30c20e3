-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
