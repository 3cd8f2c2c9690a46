// Two-port 256x32 SRAM wrapper

module sram_2p_256x32 #(
    parameter bit WRITE_ON_A = 1'b0
) (
    input  logic        clk,

    input  logic        write_en,
    input  logic [7:0]  write_addr,
    input  logic [31:0] write_data,

    input  logic        read_en,
    input  logic [7:0]  read_addr,
    output logic [31:0] read_data
);

    logic        a_men;
    logic        a_wen;
    logic        a_ren;
    logic [7:0]  a_addr;
    logic [31:0] a_din;
    logic [31:0] a_dout;
    logic        b_men;
    logic        b_wen;
    logic        b_ren;
    logic [7:0]  b_addr;
    logic [31:0] b_din;
    logic [31:0] b_dout;

    // map the write and read ports onto the macro ports
    generate
        if (WRITE_ON_A) begin : g_write_a
            assign a_men     = write_en;
            assign a_wen     = write_en;
            assign a_ren     = 1'b0;
            assign a_addr    = write_addr;
            assign a_din     = write_data;
            assign b_men     = read_en;
            assign b_wen     = 1'b0;
            assign b_ren     = read_en;
            assign b_addr    = read_addr;
            assign b_din     = 32'd0;
            assign read_data = b_dout;
        end else begin : g_write_b
            assign a_men     = read_en;
            assign a_wen     = 1'b0;
            assign a_ren     = read_en;
            assign a_addr    = read_addr;
            assign a_din     = 32'd0;
            assign b_men     = write_en;
            assign b_wen     = write_en;
            assign b_ren     = 1'b0;
            assign b_addr    = write_addr;
            assign b_din     = write_data;
            assign read_data = a_dout;
        end
    endgenerate

    // tie BIST low, delay selects high and bit masks high (whole-word writes)
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_men),
        .A_WEN       (a_wen),
        .A_REN       (a_ren),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (b_men),
        .B_WEN       (b_wen),
        .B_REN       (b_ren),
        .B_ADDR      (b_addr),
        .B_DIN       (b_din),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
