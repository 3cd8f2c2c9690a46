// Sobel edge filter

module sobel (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic [10:0] threshold,

    input  logic        line_valid,
    input  logic        line_pixels,
    input  logic        line_center,
    input  logic [4:0]  line_beat,
    input  logic        line_parity,
    input  logic [31:0] line_current,
    input  logic [31:0] line_even,
    input  logic [31:0] line_odd,
    input  logic        line_row_end,
    input  logic        line_frame_end,
    input  logic        line_discard,
    input  logic [2:0]  line_status,

    output logic        edge_valid,
    output logic [3:0]  edge_flags,
    output logic [19:0] edge_sector,
    output logic [4:0]  edge_beat,
    output logic        edge_row_end,
    output logic        edge_frame_end,
    output logic        edge_discard,
    output logic [2:0]  edge_status
);

    // Flags travelling beside the data: {status, discard, frame_end, row_end}
    localparam int FLAG_BITS = 6;

    logic [31:0]           top_row;
    logic [31:0]           middle_row;
    logic [9:0]            column_sum [4];
    logic signed [8:0]     column_difference [4];

    logic                  stage1_valid;
    logic                  stage1_center;
    logic [4:0]            stage1_beat;
    logic [FLAG_BITS-1:0]  stage1_flags;
    logic [9:0]            sum_window [6];
    logic signed [8:0]     difference_window [6];
    logic                  window_clk;
    logic                  stage1_clk;

    logic                  stage2_valid;
    logic [3:0]            stage2_mask;
    logic [4:0]            stage2_beat;
    logic [FLAG_BITS-1:0]  stage2_flags;
    logic signed [10:0]    gradient_x [4];
    logic signed [10:0]    gradient_y [4];
    logic                  stage2_clk;

    logic [9:0]            magnitude_x [4];
    logic [9:0]            magnitude_y [4];
    logic [10:0]           magnitude [4];

    logic                  stage3_valid;
    logic [3:0]            stage3_strong;
    logic [3:0]            stage3_steep;
    logic [3:0]            stage3_negative_x;
    logic [3:0]            stage3_negative_y;
    logic [9:0]            stage3_high [4];
    logic [9:0]            stage3_low [4];
    logic [4:0]            stage3_beat;
    logic [FLAG_BITS-1:0]  stage3_flags;
    logic                  stage3_clk;

    logic [3:0]            bound [4];
    logic                  stage4_valid;
    logic [3:0]            stage4_strong;
    logic [3:0]            stage4_bound [4];
    logic [3:0]            stage4_steep;
    logic [3:0]            stage4_negative_x;
    logic [3:0]            stage4_negative_y;
    logic [4:0]            stage4_beat;
    logic [FLAG_BITS-1:0]  stage4_flags;
    logic                  stage4_clk;

    logic [2:0]            sector_count [4];
    logic [3:0]            sector_offset [4];
    logic [4:0]            sector [4];
    logic                  output_clk;

    // Take rows y-2 and y-1 from their macros
    assign top_row    = line_parity ? line_odd : line_even;
    assign middle_row = line_parity ? line_even : line_odd;

    // Smooth and difference each column
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            column_sum[i]        = 10'(top_row[8*i +: 8]) + 10'({middle_row[8*i +: 8], 1'b0}) + 10'(line_current[8*i +: 8]);
            column_difference[i] = signed'({1'b0, line_current[8*i +: 8]}) - signed'({1'b0, top_row[8*i +: 8]});
        end
    end

    // Stage 1 keeps the last two columns of the previous beat, so the four centers lag one pixel
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= line_valid;
        end
    end

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (line_pixels | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
        if (!rst_n) begin
            for (int j = 0; j < 6; j++) begin
                sum_window[j]        <= '0;
                difference_window[j] <= '0;
            end
        end else begin
            sum_window[0]        <= sum_window[4];
            sum_window[1]        <= sum_window[5];
            difference_window[0] <= difference_window[4];
            difference_window[1] <= difference_window[5];
            for (int i = 0; i < 4; i++) begin
                sum_window[i + 2]        <= column_sum[i];
                difference_window[i + 2] <= column_difference[i];
            end
        end
    end

    clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (line_valid | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (stage1_clk)
    );

    // Load the center flag on valid beats only, because nothing reads it between them
    always_ff @(posedge stage1_clk) begin
        if (!rst_n) begin
            stage1_center <= 1'b0;
            stage1_beat   <= '0;
            stage1_flags  <= '0;
        end else begin
            stage1_center <= line_center;
            stage1_beat   <= line_beat;
            stage1_flags  <= {line_status, line_discard, line_frame_end, line_row_end};
        end
    end

    // Stage 2 forms the gradients, masking columns 0 and 127
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
        end
    end

    clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (stage1_valid | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (stage2_clk)
    );

    // Load the mask with the gradients, because stage 3 reads it only with stage2_valid
    always_ff @(posedge stage2_clk) begin
        if (!rst_n) begin
            stage2_mask  <= '0;
            stage2_beat  <= '0;
            stage2_flags <= '0;
            for (int i = 0; i < 4; i++) begin
                gradient_x[i] <= '0;
                gradient_y[i] <= '0;
            end
        end else begin
            stage2_beat  <= stage1_beat;
            stage2_flags <= stage1_flags;
            for (int i = 0; i < 4; i++) begin
                stage2_mask[i] <= stage1_center & ((stage1_beat != 5'd0) | (i >= 2));
                gradient_x[i] <= signed'({1'b0, sum_window[i + 2]}) - signed'({1'b0, sum_window[i]});
                gradient_y[i] <= 11'(difference_window[i]) + (11'(difference_window[i + 1]) <<< 1) + 11'(difference_window[i + 2]);
            end
        end
    end

    // Take magnitudes
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            magnitude_x[i] = gradient_x[i][10] ? 10'(-gradient_x[i]) : gradient_x[i][9:0];
            magnitude_y[i] = gradient_y[i][10] ? 10'(-gradient_y[i]) : gradient_y[i][9:0];
            magnitude[i]   = 11'(magnitude_x[i]) + 11'(magnitude_y[i]);
        end
    end

    // Stage 3 compares against the threshold and orders the magnitudes
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage3_valid  <= 1'b0;
            stage3_strong <= '0;
        end else begin
            stage3_valid <= stage2_valid;
            for (int i = 0; i < 4; i++) begin
                stage3_strong[i] <= stage2_valid & stage2_mask[i] & (magnitude[i] >= threshold);
            end
        end
    end

    clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (stage2_valid | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (stage3_clk)
    );

    always_ff @(posedge stage3_clk) begin
        if (!rst_n) begin
            stage3_beat       <= '0;
            stage3_flags      <= '0;
            stage3_steep      <= '0;
            stage3_negative_x <= '0;
            stage3_negative_y <= '0;
            for (int i = 0; i < 4; i++) begin
                stage3_high[i] <= '0;
                stage3_low[i]  <= '0;
            end
        end else begin
            stage3_beat  <= stage2_beat;
            stage3_flags <= stage2_flags;
            for (int i = 0; i < 4; i++) begin
                stage3_steep[i]      <= magnitude_y[i] > magnitude_x[i];
                stage3_negative_x[i] <= gradient_x[i][10];
                stage3_negative_y[i] <= gradient_y[i][10];
                stage3_high[i]       <= (magnitude_y[i] > magnitude_x[i]) ? magnitude_y[i] : magnitude_x[i];
                stage3_low[i]        <= (magnitude_y[i] > magnitude_x[i]) ? magnitude_x[i] : magnitude_y[i];
            end
        end
    end

    // Compare the ratio of the magnitudes with the four tangent bounds
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            bound[i][0] = {stage3_low[i], 8'd0} >= 18'(stage3_high[i]) * 18'd25;
            bound[i][1] = {stage3_low[i], 8'd0} >= 18'(stage3_high[i]) * 18'd78;
            bound[i][2] = {stage3_low[i], 8'd0} >= 18'(stage3_high[i]) * 18'd137;
            bound[i][3] = {stage3_low[i], 8'd0} >= 18'(stage3_high[i]) * 18'd210;
        end
    end

    // Stage 4 holds the bound comparisons
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage4_valid  <= 1'b0;
            stage4_strong <= '0;
        end else begin
            stage4_valid  <= stage3_valid;
            stage4_strong <= stage3_strong;
        end
    end

    clock_gate u_stage4_gate (
        .clk         (clk),
        .enable      (stage3_valid | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (stage4_clk)
    );

    always_ff @(posedge stage4_clk) begin
        if (!rst_n) begin
            stage4_beat       <= '0;
            stage4_flags      <= '0;
            stage4_steep      <= '0;
            stage4_negative_x <= '0;
            stage4_negative_y <= '0;
            for (int i = 0; i < 4; i++) begin
                stage4_bound[i] <= '0;
            end
        end else begin
            stage4_beat       <= stage3_beat;
            stage4_flags      <= stage3_flags;
            stage4_steep      <= stage3_steep;
            stage4_negative_x <= stage3_negative_x;
            stage4_negative_y <= stage3_negative_y;
            for (int i = 0; i < 4; i++) begin
                stage4_bound[i] <= bound[i];
            end
        end
    end

    // Count the bounds below the angle and fold into 32 sectors
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            sector_count[i]  = 3'(stage4_bound[i][0]) + 3'(stage4_bound[i][1]) + 3'(stage4_bound[i][2])
                             + 3'(stage4_bound[i][3]);
            sector_offset[i] = stage4_steep[i] ? 4'd8 - 4'(sector_count[i]) : 4'(sector_count[i]);
            case ({stage4_negative_x[i], stage4_negative_y[i]})
                2'b00:   sector[i] = 5'(sector_offset[i]);
                2'b10:   sector[i] = 5'd16 - 5'(sector_offset[i]);
                2'b11:   sector[i] = 5'd16 + 5'(sector_offset[i]);
                default: sector[i] = 5'd0 - 5'(sector_offset[i]);
            endcase
        end
    end

    // Stage 5 is the output register
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            edge_valid <= 1'b0;
            edge_flags <= '0;
        end else begin
            edge_valid <= stage4_valid;
            edge_flags <= stage4_strong;
        end
    end

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (stage4_valid | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        if (!rst_n) begin
            edge_sector    <= '0;
            edge_beat      <= '0;
            edge_row_end   <= 1'b0;
            edge_frame_end <= 1'b0;
            edge_discard   <= 1'b0;
            edge_status    <= '0;
        end else begin
            for (int i = 0; i < 4; i++) begin
                edge_sector[5*i +: 5] <= sector[i];
            end
            edge_beat      <= stage4_beat;
            edge_row_end   <= stage4_flags[0];
            edge_frame_end <= stage4_flags[1];
            edge_discard   <= stage4_flags[2];
            edge_status    <= stage4_flags[5:3];
        end
    end

endmodule
