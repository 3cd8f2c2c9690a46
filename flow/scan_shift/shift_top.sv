// Scan shift top

module shift_top (
    input  logic       clk,
    input  logic [7:0] scan_in,
    output logic [7:0] scan_out
);

    // Hold shift mode and the functional inputs constant, so that Verilator drops the capture logic
    bragg_locator u_design (
        .core_clk      (clk),
        .cfg_clk       (clk),
        .core_rst_n    (1'b1),
        .cfg_rst_n     (1'b1),
        .px_valid      (1'b0),
        .px_ready      (),
        .px_data       (32'd0),
        .px_sof        (1'b0),
        .px_eor        (1'b0),
        .disk_valid    (),
        .disk_ready    (1'b0),
        .disk_data     (),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (),
        .s_axi_awaddr  (12'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_bvalid  (),
        .s_axi_bready  (1'b0),
        .s_axi_bresp   (),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (),
        .s_axi_araddr  (12'd0),
        .s_axi_rvalid  (),
        .s_axi_rready  (1'b0),
        .s_axi_rdata   (),
        .s_axi_rresp   (),
        .test_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

endmodule
