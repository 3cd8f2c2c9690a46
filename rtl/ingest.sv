// Pixel ingest and line buffers

module ingest (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic        px_valid,
    output logic        px_ready,
    input  logic [31:0] px_data,
    input  logic        px_sof,
    input  logic        px_eor,

    input  logic        run,
    input  logic        sweep,
    input  logic        settings_reset,
    output logic        frame_start,
    output logic        long_frame,

    input  logic        fifo_space,
    output logic        line_valid,
    output logic        line_pixels,
    output logic        line_center,
    output logic [4:0]  line_beat,
    output logic        line_parity,
    output logic [31:0] line_current,
    output logic [31:0] line_even,
    output logic [31:0] line_odd,
    output logic        line_row_end,
    output logic        line_frame_end,
    output logic        line_discard,
    output logic [2:0]  line_status
);

    // Beat word: {run, eor, sof, data}
    localparam int BEAT_BITS = 35;

    logic                 capture_valid;
    logic [BEAT_BITS-1:0] capture_beat;
    logic                 capture_clk;

    logic [BEAT_BITS-1:0] skid_beat [2];
    logic [1:0]           skid_reset_seen;
    logic [1:0]           skid_count;
    logic                 skid_write;
    logic                 skid_read;
    logic                 skid_push;
    logic [1:0]           skid_count_next;

    logic [BEAT_BITS-1:0] head_beat;
    logic                 head_valid;
    logic                 pop;
    logic [31:0]          head_data;
    logic                 head_sof;
    logic                 head_eor;
    logic                 head_run;
    logic                 head_reset_seen;

    logic                 in_frame;
    logic                 processed;
    logic [6:0]           row;
    logic [4:0]           beat;
    logic                 eor_error;
    logic                 settings_seen;

    logic                 last_beat;
    logic                 last_row;
    logic                 beat_error;
    logic                 pixel_beat;
    logic [6:0]           position_row;
    logic [4:0]           position_beat;
    logic                 cut_frame;
    logic                 full_frame;
    logic                 frame_end;
    logic [2:0]           frame_status;

    logic                 stage1_valid;
    logic                 stage1_pixels;
    logic                 stage1_center;
    logic                 stage1_row_end;
    logic                 stage1_frame_end;
    logic                 stage1_discard;
    logic [2:0]           stage1_status;
    logic [31:0]          stage1_data;
    logic [4:0]           stage1_beat;
    logic                 stage1_parity;
    logic [2:0]           stage1_write_pair;
    logic [2:0]           stage1_read_pair_even;
    logic [2:0]           stage1_read_pair_odd;
    logic                 stage1_clk;

    logic [1:0]           line_write_en;
    logic [15:0]          line_write_addr;
    logic [63:0]          line_write_data;
    logic [1:0]           line_read_en;
    logic [15:0]          line_read_addr;
    logic [63:0]          line_read_data;

    logic                 stage2_valid;
    logic                 stage2_pixels;
    logic                 stage2_center;
    logic                 stage2_row_end;
    logic                 stage2_frame_end;
    logic                 stage2_discard;
    logic [2:0]           stage2_status;
    logic [31:0]          stage2_data;
    logic [4:0]           stage2_beat;
    logic                 stage2_parity;
    logic                 stage2_clk;

    logic                 stage3_clk;
    logic                 read_clk;

    // Capture the port with nothing but the reset in front of the flops
    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (px_ready | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        if (!rst_n) begin
            capture_beat <= '0;
        end else begin
            capture_beat <= {run, px_eor, px_sof, px_data};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= px_valid & px_ready;
        end
    end

    // Select the oldest beat
    assign head_beat  = (skid_count != 2'd0) ? skid_beat[skid_read] : capture_beat;
    assign head_valid = (skid_count != 2'd0) | capture_valid;
    assign pop        = head_valid & fifo_space;
    assign head_data  = head_beat[31:0];
    assign head_sof   = head_beat[32];
    assign head_eor   = head_beat[33];
    assign head_run   = head_beat[34];

    // A register reset in a cycle in which the head beat waited in the skid buffer
    assign head_reset_seen = (skid_count != 2'd0) & skid_reset_seen[skid_read];

    // Clock the read side of the skid buffer, the frame counters and stage 1 on every pop
    clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (pop | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (stage1_clk)
    );

    // Park the captured beat unless it leaves at once
    assign skid_push       = capture_valid & ~((skid_count == 2'd0) & pop);
    assign skid_count_next = skid_count + 2'(capture_valid) - 2'(pop);

    for (genvar e = 0; e < 2; e++) begin : g_skid
        logic entry_clk;

        clock_gate u_gate (
            .clk         (clk),
            .enable      ((skid_push & (skid_write == 1'(e))) | ~rst_n),
            .test_enable (test_enable),
            .gated_clk   (entry_clk)
        );

        logic [BEAT_BITS-1:0] stored;

        always_ff @(posedge entry_clk) begin
            if (!rst_n) begin
                stored <= '0;
            end else begin
                stored <= capture_beat;
            end
        end

        assign skid_beat[e] = stored;

        // Note a register reset in any cycle from the one after the edge that takes the beat until its pop.
        // The entry is written at the end of that first cycle, so it takes the reset of that cycle, and it
        // keeps any later one. A flag of an empty entry is written again by the next push.
        logic reset_seen;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                reset_seen <= 1'b0;
            end else if (skid_push & (skid_write == 1'(e))) begin
                reset_seen <= settings_reset;
            end else if (settings_reset) begin
                reset_seen <= 1'b1;
            end
        end

        assign skid_reset_seen[e] = reset_seen;
    end

    // Step the read side on a pop from the buffer
    always_ff @(posedge stage1_clk) begin
        if (!rst_n) begin
            skid_read <= 1'b0;
        end else if (skid_count != 2'd0) begin
            skid_read <= ~skid_read;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skid_count <= 2'd0;
            skid_write <= 1'b0;
        end else begin
            skid_count <= skid_count_next;
            if (skid_push) begin
                skid_write <= ~skid_write;
            end
        end
    end

    // Raise ready only when the beat it admits and the one in capture both fit
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            px_ready <= 1'b0;
        end else begin
            px_ready <= ~sweep & ((skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~px_ready));
        end
    end

    // Place the beat in its frame
    assign last_beat     = beat == 5'd31;
    assign last_row      = row == 7'd127;
    assign beat_error    = head_eor != last_beat;
    assign pixel_beat    = head_sof ? head_run : (in_frame & processed);
    assign position_row  = head_sof ? 7'd0 : row;
    assign position_beat = head_sof ? 5'd0 : beat;
    assign cut_frame     = head_sof & in_frame & processed;
    assign full_frame    = ~head_sof & in_frame & processed & last_beat & last_row;
    assign frame_end     = cut_frame | full_frame;

    assign frame_status[2] = settings_seen | settings_reset;
    assign frame_status[1] = eor_error | (full_frame & beat_error);
    assign frame_status[0] = cut_frame;

    // Count rows by beats
    always_ff @(posedge stage1_clk) begin
        if (!rst_n) begin
            in_frame  <= 1'b0;
            processed <= 1'b0;
            row       <= 7'd0;
            beat      <= 5'd0;
            eor_error <= 1'b0;
        end else if (head_sof) begin
            in_frame  <= 1'b1;
            processed <= head_run;
            row       <= 7'd0;
            beat      <= 5'd1;
            eor_error <= head_run & head_eor;
        end else if (in_frame) begin
            beat <= beat + 5'd1;
            if (last_beat) begin
                row <= row + 7'd1;
            end
            if (last_beat & last_row) begin
                in_frame <= 1'b0;
            end
            if (processed & beat_error) begin
                eor_error <= 1'b1;
            end
        end
    end

    // Note a register reset during the frame, which can come without a beat. A px_sof beat that waited in
    // the skid buffer brings the resets of its wait, which count for its frame from the edge that took it.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            settings_seen <= 1'b0;
        end else if (pop & head_sof) begin
            settings_seen <= head_run & (settings_reset | head_reset_seen);
        end else if (in_frame & processed & settings_reset) begin
            settings_seen <= 1'b1;
        end
    end

    // Report frame starts and stray beats
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_start <= 1'b0;
            long_frame  <= 1'b0;
        end else begin
            frame_start <= pop & head_sof & head_run;
            long_frame  <= pop & ~head_sof & ~in_frame;
        end
    end

    // Stage 1 drives the line buffer pins from flops
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid     <= 1'b0;
            stage1_pixels    <= 1'b0;
            stage1_center    <= 1'b0;
            stage1_row_end   <= 1'b0;
            stage1_frame_end <= 1'b0;
            stage1_discard   <= 1'b0;
        end else begin
            stage1_valid     <= pop & (pixel_beat | frame_end);
            stage1_pixels    <= pop & pixel_beat;
            stage1_center    <= pop & pixel_beat & (position_row >= 7'd2);
            stage1_row_end   <= pop & pixel_beat & (position_row >= 7'd2) & (position_beat == 5'd31);
            stage1_frame_end <= pop & frame_end;
            stage1_discard   <= pop & cut_frame;
        end
    end

    // Row y-2 shares the macro of row y one row pair lower, row y-1 sits in the other macro
    always_ff @(posedge stage1_clk) begin
        if (!rst_n) begin
            stage1_data           <= '0;
            stage1_beat           <= '0;
            stage1_parity         <= 1'b0;
            stage1_status         <= '0;
            stage1_write_pair     <= '0;
            stage1_read_pair_even <= '0;
            stage1_read_pair_odd  <= '0;
        end else begin
            stage1_data           <= head_data;
            stage1_beat           <= position_beat;
            stage1_parity         <= position_row[0];
            stage1_status         <= frame_status;
            stage1_write_pair     <= position_row[3:1];
            stage1_read_pair_even <= position_row[3:1] - {2'b00, ~position_row[0]};
            stage1_read_pair_odd  <= position_row[3:1] - 3'd1;
        end
    end

    // Connect the even and odd row macros
    assign line_write_en[0]       = stage1_pixels & ~stage1_parity;
    assign line_write_en[1]       = stage1_pixels & stage1_parity;
    assign line_write_addr[7:0]   = {stage1_write_pair, stage1_beat};
    assign line_write_addr[15:8]  = {stage1_write_pair, stage1_beat};
    assign line_write_data[31:0]  = stage1_data;
    assign line_write_data[63:32] = stage1_data;
    assign line_read_en[0]        = stage1_center;
    assign line_read_en[1]        = stage1_center;
    assign line_read_addr[7:0]    = {stage1_read_pair_even, stage1_beat};
    assign line_read_addr[15:8]   = {stage1_read_pair_odd, stage1_beat};

    sram_2p_256x32 #(
        .WRITE_ON_A (1'b1)
    ) u_line [1:0] (
        .clk        (clk),
        .write_en   (line_write_en),
        .write_addr (line_write_addr),
        .write_data (line_write_data),
        .read_en    (line_read_en),
        .read_addr  (line_read_addr),
        .read_data  (line_read_data)
    );

    // Stage 2 waits for the macro read
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage2_valid     <= 1'b0;
            stage2_pixels    <= 1'b0;
            stage2_center    <= 1'b0;
            stage2_row_end   <= 1'b0;
            stage2_frame_end <= 1'b0;
            stage2_discard   <= 1'b0;
        end else begin
            stage2_valid     <= stage1_valid;
            stage2_pixels    <= stage1_pixels;
            stage2_center    <= stage1_center;
            stage2_row_end   <= stage1_row_end;
            stage2_frame_end <= stage1_frame_end;
            stage2_discard   <= stage1_discard;
        end
    end

    clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (stage1_valid | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (stage2_clk)
    );

    always_ff @(posedge stage2_clk) begin
        if (!rst_n) begin
            stage2_data   <= '0;
            stage2_beat   <= '0;
            stage2_parity <= 1'b0;
            stage2_status <= '0;
        end else begin
            stage2_data   <= stage1_data;
            stage2_beat   <= stage1_beat;
            stage2_parity <= stage1_parity;
            stage2_status <= stage1_status;
        end
    end

    // Stage 3 registers the read data right at the macros
    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (stage2_center | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        if (!rst_n) begin
            line_even <= '0;
            line_odd  <= '0;
        end else begin
            line_even <= line_read_data[31:0];
            line_odd  <= line_read_data[63:32];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            line_valid     <= 1'b0;
            line_pixels    <= 1'b0;
            line_center    <= 1'b0;
            line_row_end   <= 1'b0;
            line_frame_end <= 1'b0;
            line_discard   <= 1'b0;
        end else begin
            line_valid     <= stage2_valid;
            line_pixels    <= stage2_pixels;
            line_center    <= stage2_center;
            line_row_end   <= stage2_row_end;
            line_frame_end <= stage2_frame_end;
            line_discard   <= stage2_discard;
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
            line_current <= '0;
            line_beat    <= '0;
            line_parity  <= 1'b0;
            line_status  <= '0;
        end else begin
            line_current <= stage2_data;
            line_beat    <= stage2_beat;
            line_parity  <= stage2_parity;
            line_status  <= stage2_status;
        end
    end

endmodule
