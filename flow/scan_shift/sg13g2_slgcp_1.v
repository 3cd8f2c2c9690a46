// Scan clock gate model

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);

    output GCLK;
    input  GATE;
    input  CLK;
    input  SCE;

    reg enable_latched;

    // open the latch while the clock is low
    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable_latched <= GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
