module fec_module (core_clk,
    tx_valid,
    tx_data);
 input core_clk;
 input tx_valid;
 input [1:0] tx_data;

endmodule
