// Vote generator

module vote_gen #(
    parameter int VOTE_LANES = 16
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    test_enable,
    input  logic [31:0]             radii,
    input  logic [1535:0]           offset_table,

    input  logic                    edge_valid,
    input  logic [3:0]              edge_flags,
    input  logic [19:0]             edge_sector,
    input  logic [4:0]              edge_beat,
    input  logic                    edge_row_end,
    input  logic                    edge_frame_end,
    input  logic                    edge_discard,
    input  logic [2:0]              edge_status,
    output logic                    fifo_space,

    output logic                    vote_valid,
    input  logic                    vote_ready,
    output logic [VOTE_LANES-1:0]   vote_lane_valid,
    output logic [VOTE_LANES*6-1:0] vote_lane_row,
    output logic [VOTE_LANES*6-1:0] vote_lane_col,
    output logic                    vote_frame,
    output logic                    vote_marker,
    output logic                    vote_marker_end,
    output logic [6:0]              vote_marker_row,
    output logic [2:0]              vote_marker_status
);

    localparam int SLOTS      = VOTE_LANES / 4;
    localparam int DEPTH      = 48;
    localparam int ENTRY_BITS = 34;

    // One entry for every beat between the ingest pop and the FIFO write, counted
    // from the cycle whose occupancy sets fifo_space
    localparam int RESERVE = 10;

    logic [ENTRY_BITS-1:0] entry [DEPTH];
    logic [ENTRY_BITS-1:0] new_entry;
    logic [5:0]            write_pointer;
    logic [5:0]            commit_pointer;
    logic [DEPTH-1:0]      read_select;
    logic [5:0]            store_pointer;
    logic [5:0]            pending;
    logic [5:0]            committed;
    logic [5:0]            added;
    logic                  store;
    logic                  commit;

    logic [DEPTH-1:0]      entry_column [ENTRY_BITS];
    logic [ENTRY_BITS-1:0] next_head;
    logic [ENTRY_BITS-1:0] head;
    logic                  head_valid;
    logic                  load;
    logic                  head_clk;
    logic [3:0]            head_flags;
    logic [19:0]           head_sector;
    logic [4:0]            head_beat;
    logic                  head_row_end;
    logic                  head_frame_end;
    logic [2:0]            head_status;
    logic                  available;
    logic [3:0]            taken;
    logic                  row_sent;
    logic [3:0]            remaining;
    logic [3:0]            picked;
    logic                  pixel_step;
    logic                  row_step;
    logic                  end_step;
    logic                  release_entry;
    logic                  advance;
    logic [6:0]            read_row;
    logic                  frame_parity;

    logic                  slot_pick_valid [SLOTS];
    logic [1:0]            slot_pick_index [SLOTS];

    logic                  stage1_valid;
    logic                  stage1_marker;
    logic                  stage1_marker_end;
    logic [6:0]            stage1_row;
    logic [2:0]            stage1_status;
    logic                  stage1_frame;
    logic [SLOTS-1:0]      stage1_slot_valid;
    logic [6:0]            stage1_slot_x [SLOTS];
    logic [4:0]            stage1_slot_sector [SLOTS];
    logic                  stage1_clk;

    logic [11:0]           radius_entry [4][32];

    logic                  stage2_valid;
    logic                  stage2_ready;
    logic                  stage2_marker;
    logic                  stage2_marker_end;
    logic [6:0]            stage2_row;
    logic [2:0]            stage2_status;
    logic                  stage2_frame;
    logic [6:0]            stage2_slot_x [SLOTS];
    logic [VOTE_LANES-1:0] stage2_lane_live;
    logic [5:0]            stage2_lane_dx [VOTE_LANES];
    logic [5:0]            stage2_lane_dy [VOTE_LANES];
    logic                  stage2_clk;

    logic [7:0]            target_x [VOTE_LANES];
    logic [7:0]            target_y [VOTE_LANES];
    logic [VOTE_LANES-1:0] target_inside;
    logic                  output_ready;
    logic                  output_clk;

    function automatic logic [5:0] next_pointer(input logic [5:0] pointer);
        next_pointer = (pointer == 6'(DEPTH - 1)) ? 6'd0 : pointer + 6'd1;
    endfunction

    // Write a beat entry; a short frame first drops the entries of its unfinished center row
    assign store         = edge_valid & ((edge_flags != 4'd0) | edge_row_end | edge_frame_end);
    assign commit        = edge_row_end | edge_frame_end;
    assign store_pointer = edge_discard ? commit_pointer : write_pointer;
    assign new_entry     = {edge_status, edge_frame_end, edge_row_end, edge_beat, edge_sector, edge_flags};
    assign added         = (store & commit) ? (edge_discard ? 6'd1 : pending + 6'd1) : 6'd0;

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        logic entry_clk;

        clock_gate u_gate (
            .clk         (clk),
            .enable      ((store & (store_pointer == 6'(e))) | ~rst_n),
            .test_enable (test_enable),
            .gated_clk   (entry_clk)
        );

        logic [ENTRY_BITS-1:0] stored;

        always_ff @(posedge entry_clk) begin
            if (!rst_n) begin
                stored <= '0;
            end else begin
                stored <= new_entry;
            end
        end

        assign entry[e] = stored;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer  <= 6'd0;
            commit_pointer <= 6'd0;
            pending        <= 6'd0;
            committed      <= 6'd0;
            fifo_space     <= 1'b0;
        end else begin
            if (store) begin
                write_pointer <= next_pointer(store_pointer);
                if (commit) begin
                    commit_pointer <= next_pointer(store_pointer);
                    pending        <= 6'd0;
                end else begin
                    pending <= pending + 6'd1;
                end
            end
            committed  <= committed + added - 6'(load);
            fifo_space <= (7'(committed) + 7'(pending)) <= 7'(DEPTH - RESERVE);
        end
    end

    // Choose the oldest entry with a one-hot read select, one OR tree per bit
    always_comb begin
        for (int b = 0; b < ENTRY_BITS; b++) begin
            for (int e = 0; e < DEPTH; e++) begin
                entry_column[b][e] = entry[e][b];
            end
            next_head[b] = |(entry_column[b] & read_select);
        end
    end

    // Load the head register whenever it is empty or its entry leaves
    assign available = committed != 6'd0;
    assign load      = available & (~head_valid | release_entry);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
        end else if (load) begin
            head_valid <= 1'b1;
        end else if (release_entry) begin
            head_valid <= 1'b0;
        end
    end

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (load | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
        if (!rst_n) begin
            head        <= '0;
            read_select <= DEPTH'(1);
        end else begin
            head        <= next_head;
            read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        end
    end

    // Split the head entry into pixel groups, then its row and end markers
    assign head_flags     = head[3:0];
    assign head_sector    = head[23:4];
    assign head_beat      = head[28:24];
    assign head_row_end   = head[29];
    assign head_frame_end = head[30];
    assign head_status    = head[33:31];
    assign remaining      = head_flags & ~taken;

    always_comb begin
        int pick_count;
        picked     = 4'd0;
        pick_count = 0;
        for (int s = 0; s < SLOTS; s++) begin
            slot_pick_valid[s] = 1'b0;
            slot_pick_index[s] = 2'd0;
        end
        for (int i = 0; i < 4; i++) begin
            if (remaining[i] && (pick_count < SLOTS)) begin
                slot_pick_valid[pick_count] = 1'b1;
                slot_pick_index[pick_count] = 2'(i);
                picked[i]                   = 1'b1;
                pick_count                  = pick_count + 1;
            end
        end
    end

    assign pixel_step = remaining != 4'd0;
    assign row_step   = ~pixel_step & head_row_end & ~row_sent;
    assign end_step   = ~pixel_step & ~row_step;

    always_comb begin
        if (pixel_step) begin
            release_entry = ((remaining & ~picked) == 4'd0) & ~head_row_end & ~head_frame_end;
        end else if (row_step) begin
            release_entry = ~head_frame_end;
        end else begin
            release_entry = 1'b1;
        end
        release_entry = release_entry & advance & head_valid;
    end

    // Step through the head entry on every transfer into stage 1
    assign advance = ~stage1_valid | stage2_ready;

    clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      ((advance & head_valid) | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (stage1_clk)
    );

    always_ff @(posedge stage1_clk) begin
        if (!rst_n) begin
            taken        <= 4'd0;
            row_sent     <= 1'b0;
            read_row     <= 7'd1;
            frame_parity <= 1'b0;
        end else begin
            if (release_entry) begin
                taken    <= 4'd0;
                row_sent <= 1'b0;
            end else begin
                taken    <= taken | picked;
                row_sent <= row_sent | row_step;
            end
            if (row_step) begin
                read_row <= read_row + 7'd1;
            end
            if (end_step) begin
                read_row     <= 7'd1;
                frame_parity <= ~frame_parity;
            end
        end
    end

    // Stage 1 holds one transfer: pixels of one center row, or one marker
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else if (advance) begin
            stage1_valid <= head_valid;
        end
    end

    // Load the slot valids only with a transfer, because stage 2 reads them only with stage1_valid
    always_ff @(posedge stage1_clk) begin
        if (!rst_n) begin
            stage1_slot_valid <= '0;
            stage1_marker     <= 1'b0;
            stage1_marker_end <= 1'b0;
            stage1_row        <= '0;
            stage1_status     <= '0;
            stage1_frame      <= 1'b0;
            for (int s = 0; s < SLOTS; s++) begin
                stage1_slot_x[s]      <= '0;
                stage1_slot_sector[s] <= '0;
            end
        end else begin
            for (int s = 0; s < SLOTS; s++) begin
                stage1_slot_valid[s] <= pixel_step & slot_pick_valid[s];
            end
            stage1_marker     <= ~pixel_step;
            stage1_marker_end <= end_step;
            stage1_row        <= read_row;
            stage1_status     <= head_status;
            stage1_frame      <= frame_parity;
            for (int s = 0; s < SLOTS; s++) begin
                stage1_slot_x[s]      <= {head_beat, 2'b00} + 7'(slot_pick_index[s]) - 7'd1;
                stage1_slot_sector[s] <= head_sector[5*slot_pick_index[s] +: 5];
            end
        end
    end

    // Stage 2 looks up the offset of each lane in its radius' 32 entries
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            for (int j = 0; j < 32; j++) begin
                radius_entry[k][j] = offset_table[12*(32*k + j) +: 12];
            end
        end
    end

    assign output_ready = ~vote_valid | vote_ready;
    assign stage2_ready = ~stage2_valid | output_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
        end else if (stage2_ready) begin
            stage2_valid <= stage1_valid;
        end
    end

    clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      ((stage2_ready & stage1_valid) | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (stage2_clk)
    );

    always_ff @(posedge stage2_clk) begin
        if (!rst_n) begin
            stage2_marker     <= 1'b0;
            stage2_marker_end <= 1'b0;
            stage2_row        <= '0;
            stage2_status     <= '0;
            stage2_frame      <= 1'b0;
            stage2_lane_live  <= '0;
            for (int s = 0; s < SLOTS; s++) begin
                stage2_slot_x[s] <= '0;
            end
            for (int l = 0; l < VOTE_LANES; l++) begin
                stage2_lane_dx[l] <= '0;
                stage2_lane_dy[l] <= '0;
            end
        end else begin
            stage2_marker     <= stage1_marker;
            stage2_marker_end <= stage1_marker_end;
            stage2_row        <= stage1_row;
            stage2_status     <= stage1_status;
            stage2_frame      <= stage1_frame;
            for (int s = 0; s < SLOTS; s++) begin
                stage2_slot_x[s] <= stage1_slot_x[s];
            end
            for (int l = 0; l < VOTE_LANES; l++) begin
                stage2_lane_live[l] <= stage1_slot_valid[l / 4] & radii[8*(l % 4) + 7];
                stage2_lane_dx[l]   <= radius_entry[l % 4][stage1_slot_sector[l / 4]][5:0];
                stage2_lane_dy[l]   <= radius_entry[l % 4][stage1_slot_sector[l / 4]][11:6];
            end
        end
    end

    // Add the offsets; a target outside 0 to 127 has bit 7 set
    always_comb begin
        for (int l = 0; l < VOTE_LANES; l++) begin
            target_x[l]      = {1'b0, stage2_slot_x[l / 4]} + {{2{stage2_lane_dx[l][5]}}, stage2_lane_dx[l]};
            target_y[l]      = {1'b0, stage2_row} + {{2{stage2_lane_dy[l][5]}}, stage2_lane_dy[l]};
            target_inside[l] = stage2_lane_live[l] & ~target_x[l][7] & ~target_y[l][7];
        end
    end

    // Stage 3 is the vote stream register; empty groups are dropped here
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            vote_valid <= 1'b0;
        end else if (output_ready) begin
            vote_valid <= stage2_valid & (stage2_marker | (target_inside != '0));
        end
    end

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      ((output_ready & stage2_valid) | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        if (!rst_n) begin
            vote_lane_valid    <= '0;
            vote_lane_row      <= '0;
            vote_lane_col      <= '0;
            vote_frame         <= 1'b0;
            vote_marker        <= 1'b0;
            vote_marker_end    <= 1'b0;
            vote_marker_row    <= '0;
            vote_marker_status <= '0;
        end else begin
            vote_lane_valid <= target_inside;
            for (int l = 0; l < VOTE_LANES; l++) begin
                vote_lane_row[6*l +: 6] <= target_y[l][6:1];
                vote_lane_col[6*l +: 6] <= target_x[l][6:1];
            end
            vote_frame         <= stage2_frame;
            vote_marker        <= stage2_marker;
            vote_marker_end    <= stage2_marker_end;
            vote_marker_row    <= stage2_row;
            vote_marker_status <= stage2_status;
        end
    end

endmodule
