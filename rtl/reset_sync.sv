// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic rst_n_pin,
    input  logic test_mode,
    output logic rst_n
);

    logic [1:0] stage;

    // sample the pin on two flops, so assertion and release both follow an edge
    always_ff @(posedge clk) begin
        stage <= {stage[0], rst_n_pin};
    end

    // let the tester drive the reset directly
    assign rst_n = test_mode ? rst_n_pin : stage[1];

endmodule
