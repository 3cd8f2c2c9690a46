// Vote merging crossbar

module vote_xbar #(
    parameter int VOTE_LANES  = 16,
    parameter int QUEUE_DEPTH = 8
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    test_enable,

    input  logic                    vote_valid,
    output logic                    vote_ready,
    input  logic [VOTE_LANES-1:0]   vote_lane_valid,
    input  logic [VOTE_LANES*6-1:0] vote_lane_row,
    input  logic [VOTE_LANES*6-1:0] vote_lane_col,
    input  logic                    vote_frame,
    input  logic                    vote_marker,
    input  logic                    vote_marker_end,
    input  logic [6:0]              vote_marker_row,
    input  logic [2:0]              vote_marker_status,

    output logic [15:0]             queue_push,
    output logic [335:0]            queue_entry,
    input  logic [7:0]              queue_pop,

    input  logic                    release_valid,
    input  logic [4:0]              release_row,
    input  logic                    frame_done
);

    localparam int LANES       = VOTE_LANES;
    localparam int WIDTH       = 13 * LANES + 13;
    localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH) + 1;

    // skid buffer, raw transfers
    logic [WIDTH-1:0]       incoming;
    logic [WIDTH-1:0]       spare;
    logic                   spare_valid;
    logic                   accept;
    logic [WIDTH-1:0]       next_transfer;
    logic                   spare_clk;

    // next transfer, decoded
    logic [LANES-1:0]       next_valid;
    logic [5:0]             next_row [LANES];
    logic [5:0]             next_col [LANES];
    logic [2:0]             next_bank [LANES];
    logic [7:0]             next_address [LANES];
    logic [10:0]            next_key [LANES];
    logic [LANES-1:0]       next_same [LANES];
    logic [LANES-1:0]       next_leader;
    logic [11:0]            next_increment [LANES];
    logic                   next_owned;

    // head, decoded
    logic                   head_valid;
    logic                   head_frame;
    logic                   head_marker;
    logic                   head_marker_end;
    logic [6:0]             head_marker_row;
    logic [2:0]             head_marker_status;
    logic [LANES-1:0]       head_lane_valid;
    logic [LANES-1:0]       head_upper;
    logic [LANES-1:0]       head_leader;
    logic [2:0]             head_bank [LANES];
    logic [7:0]             head_address [LANES];
    logic [11:0]            head_increment [LANES];
    logic                   head_owned;
    logic                   head_owned_now;
    logic                   head_load;
    logic                   head_done;
    logic                   pushed_owned;

    logic [1:0]             owner [32];
    logic                   owner_clk;
    logic [31:0]            owned_lower_next;
    logic [31:0]            owned_upper_next;
    logic [31:0]            owned_lower_head;
    logic [31:0]            owned_upper_head;
    logic                   end_pending;
    logic [CREDIT_BITS-1:0] credit [8];
    logic [CREDIT_BITS-1:0] credit_next [8];
    logic [7:0]             credit_one;
    logic [7:0]             credit_two;

    logic [LANES-1:0]       sent;
    logic                   sent_clk;
    logic [LANES-1:0]       remaining;
    logic [LANES-1:0]       first_pick [8];
    logic [LANES-1:0]       second_pick [8];
    logic [LANES-1:0]       picked;
    logic                   marker_go;
    logic [15:0]            push_next;
    logic [335:0]           entry_next;

    assign incoming = {vote_lane_valid, vote_lane_row, vote_lane_col, vote_frame, vote_marker,
                       vote_marker_end, vote_marker_row, vote_marker_status};

    // two-entry skid buffer with a registered ready; the head holds the
    // decoded form of the transfer
    assign accept        = vote_valid && vote_ready;
    assign next_transfer = spare_valid ? spare : incoming;
    assign head_load     = !head_valid || head_done;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            spare_valid <= 1'b0;
            vote_ready  <= 1'b0;
        end else begin
            if (head_load) begin
                spare_valid <= 1'b0;
                vote_ready  <= 1'b1;
            end else begin
                spare_valid <= spare_valid || accept;
                vote_ready  <= !(spare_valid || accept);
            end
        end
    end

    // Load the spare on every accept while the head is valid, also when the
    // head takes the transfer at once, because head_load is too late for a
    // gate enable. Such a spare is not valid and is never read.
    clock_gate u_spare_gate (
        .clk         (clk),
        .enable      ((accept & head_valid) | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
        if (!rst_n) begin
            spare <= '0;
        end else begin
            spare <= incoming;
        end
    end

    // split the next transfer into lanes
    always_comb begin
        next_valid = next_transfer[WIDTH-1 -: LANES];
        for (int l = 0; l < LANES; l++) begin
            next_row[l]     = next_transfer[13 + 6*LANES + 6*l +: 6];
            next_col[l]     = next_transfer[13 + 6*l +: 6];
            next_bank[l]    = next_col[l][2:0] ^ {next_row[l][1:0], 1'b0};
            next_address[l] = {next_row[l][4:0], next_col[l][5:3]};
            next_key[l]     = {next_row[l][4:0], next_col[l]};
        end
    end

    // merge lanes that hit one word; the first such lane leads
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            next_same[l] = '0;
        end
        for (int l = 0; l < LANES; l++) begin
            next_same[l][l] = next_valid[l];
            for (int m = l + 1; m < LANES; m++) begin
                next_same[l][m] = next_valid[l] && next_valid[m] && next_key[l] == next_key[m];
                next_same[m][l] = next_same[l][m];
            end
        end
        for (int l = 0; l < LANES; l++) begin
            logic [LANES-1:0] earlier;
            earlier = '0;
            for (int m = 0; m < l; m++) begin
                earlier[m] = next_same[m][l];
            end
            next_leader[l] = next_valid[l] && !(|earlier);
        end
        for (int l = 0; l < LANES; l++) begin
            next_increment[l] = '0;
            for (int m = l; m < LANES; m++) begin
                next_increment[l][3*(m%4) +: 3] = next_increment[l][3*(m%4) +: 3] + {2'd0, next_same[l][m]};
            end
        end
    end

    // match every ring row against the frames of the next and the head transfer
    always_comb begin
        for (int r = 0; r < 32; r++) begin
            owned_lower_next[r] = owner[r] == {next_transfer[12], 1'b0};
            owned_upper_next[r] = owner[r] == {next_transfer[12], 1'b1};
            owned_lower_head[r] = owner[r] == {head_frame, 1'b0};
            owned_upper_head[r] = owner[r] == {head_frame, 1'b1};
        end
    end

    // check that every vote's ring row belongs to its frame and half
    always_comb begin
        next_owned     = 1'b1;
        head_owned_now = 1'b1;
        for (int l = 0; l < LANES; l++) begin
            if (next_valid[l]) begin
                if (next_row[l][5]) begin
                    next_owned = next_owned && owned_upper_next[next_row[l][4:0]];
                end else begin
                    next_owned = next_owned && owned_lower_next[next_row[l][4:0]];
                end
            end
            if (head_lane_valid[l]) begin
                if (head_upper[l]) begin
                    head_owned_now = head_owned_now && owned_upper_head[head_address[l][7:3]];
                end else begin
                    head_owned_now = head_owned_now && owned_lower_head[head_address[l][7:3]];
                end
            end
        end
    end

    // load the decoded head and register its ownership. An owned result of
    // the cycle before still holds, because an owner steps only when its
    // row is cleared, and that needs the vote's own row marker, which is
    // behind the vote. A stale not-owned result costs one cycle. The head
    // stays on the free clock, because head_load comes out of the picks and
    // is too late for a gate enable.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_valid         <= 1'b0;
            head_frame         <= 1'b0;
            head_marker        <= 1'b0;
            head_marker_end    <= 1'b0;
            head_marker_row    <= '0;
            head_marker_status <= '0;
            head_lane_valid    <= '0;
            head_upper         <= '0;
            head_leader        <= '0;
            head_owned         <= 1'b0;
            for (int l = 0; l < LANES; l++) begin
                head_bank[l]      <= '0;
                head_address[l]   <= '0;
                head_increment[l] <= '0;
            end
        end else if (head_load) begin
            head_valid         <= spare_valid || accept;
            head_frame         <= next_transfer[12];
            head_marker        <= next_transfer[11];
            head_marker_end    <= next_transfer[10];
            head_marker_row    <= next_transfer[9:3];
            head_marker_status <= next_transfer[2:0];
            head_lane_valid    <= next_valid;
            head_leader        <= next_leader;
            head_owned         <= next_owned;
            for (int l = 0; l < LANES; l++) begin
                head_upper[l]     <= next_row[l][5];
                head_bank[l]      <= next_bank[l];
                head_address[l]   <= next_address[l];
                head_increment[l] <= next_increment[l];
            end
        end else begin
            head_owned <= head_owned_now;
        end
    end

    // pick up to two words a bank within its queue credit
    always_comb begin
        remaining = head_leader & ~sent;
        picked    = '0;
        for (int b = 0; b < 8; b++) begin
            logic [LANES-1:0] want;
            logic [LANES-1:0] rest;
            want = '0;
            for (int l = 0; l < LANES; l++) begin
                want[l] = remaining[l] && head_bank[l] == 3'(b) && head_owned && head_valid;
            end
            first_pick[b]  = want & (~want + 1'b1);
            rest           = want & ~first_pick[b];
            second_pick[b] = rest & (~rest + 1'b1);
            if (!credit_one[b]) begin
                first_pick[b] = '0;
            end
            if (!credit_two[b]) begin
                second_pick[b] = '0;
            end
            picked        = picked | first_pick[b] | second_pick[b];
        end
    end

    // send a marker to all banks at once; hold an end marker while the
    // peak stage has not finished the previous frame
    always_comb begin
        marker_go = head_valid && head_marker && !(head_marker_end && end_pending) && &credit_one;
        head_done = head_marker ? marker_go : (remaining & ~picked) == '0;
    end

    // steer the picked words onto the queue ports
    always_comb begin
        push_next  = '0;
        entry_next = '0;
        for (int b = 0; b < 8; b++) begin
            logic [19:0] word_first;
            logic [19:0] word_second;
            word_first  = '0;
            word_second = '0;
            for (int l = 0; l < LANES; l++) begin
                word_first  = word_first  | ({20{first_pick[b][l]}}  & {head_address[l], head_increment[l]});
                word_second = word_second | ({20{second_pick[b][l]}} & {head_address[l], head_increment[l]});
            end
            if (marker_go) begin
                push_next[2*b]          = 1'b1;
                entry_next[42*b +: 21]  = {1'b1, 9'd0, head_marker_end, head_marker_status, head_marker_row};
            end else begin
                push_next[2*b]            = |first_pick[b];
                push_next[2*b+1]          = |second_pick[b];
                entry_next[42*b +: 21]    = {1'b0, word_first};
                entry_next[42*b+21 +: 21] = {1'b0, word_second};
            end
        end
    end

    // track the credit of every queue, with registered flags for one and two
    // free entries
    always_comb begin
        for (int b = 0; b < 8; b++) begin
            credit_next[b] = credit[b] - push_next[2*b] - push_next[2*b+1] + queue_pop[b];
        end
    end

    // Gate the queue ports bank by bank, since the banks sit in two bands.
    // Only a valid head pushes, and a slot loads once more after a push to
    // fall back to zero, so the ports match an ungated register in every
    // cycle. The credit shares the first slot's gate, which also opens on a
    // pop.
    for (genvar b = 0; b < 8; b++) begin : g_bank
        logic                   first_clk;
        logic                   second_clk;
        logic                   first_push;
        logic                   second_push;
        logic [20:0]            first_entry;
        logic [20:0]            second_entry;
        logic [CREDIT_BITS-1:0] bank_credit;
        logic                   bank_credit_one;
        logic                   bank_credit_two;

        clock_gate u_first_gate (
            .clk         (clk),
            .enable      (head_valid | first_push | queue_pop[b] | ~rst_n),
            .test_enable (test_enable),
            .gated_clk   (first_clk)
        );

        always_ff @(posedge first_clk) begin
            if (!rst_n) begin
                first_push      <= 1'b0;
                first_entry     <= '0;
                bank_credit     <= CREDIT_BITS'(QUEUE_DEPTH);
                bank_credit_one <= 1'b1;
                bank_credit_two <= 1'b1;
            end else begin
                first_push      <= push_next[2*b];
                first_entry     <= entry_next[42*b +: 21];
                bank_credit     <= credit_next[b];
                bank_credit_one <= credit_next[b] != '0;
                bank_credit_two <= credit_next[b] >= CREDIT_BITS'(2);
            end
        end

        clock_gate u_second_gate (
            .clk         (clk),
            .enable      (head_valid | second_push | ~rst_n),
            .test_enable (test_enable),
            .gated_clk   (second_clk)
        );

        always_ff @(posedge second_clk) begin
            if (!rst_n) begin
                second_push  <= 1'b0;
                second_entry <= '0;
            end else begin
                second_push  <= push_next[2*b+1];
                second_entry <= entry_next[42*b+21 +: 21];
            end
        end

        assign queue_push[2*b]            = first_push;
        assign queue_push[2*b+1]          = second_push;
        assign queue_entry[42*b +: 21]    = first_entry;
        assign queue_entry[42*b+21 +: 21] = second_entry;
        assign credit[b]                  = bank_credit;
        assign credit_one[b]              = bank_credit_one;
        assign credit_two[b]              = bank_credit_two;
    end

    // clear the sent lanes with the head. An empty head has none sent and
    // sends none, so the lanes only change while the head is valid.
    clock_gate u_sent_gate (
        .clk         (clk),
        .enable      (head_valid | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (sent_clk)
    );

    always_ff @(posedge sent_clk) begin
        if (!rst_n) begin
            sent <= '0;
        end else begin
            sent <= head_done ? '0 : sent | picked;
        end
    end

    // hold an end marker until the previous frame is done
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            end_pending <= 1'b0;
        end else if (marker_go && head_marker_end) begin
            end_pending <= 1'b1;
        end else if (frame_done) begin
            end_pending <= 1'b0;
        end
    end

    // step the owner of a ring row once its clear is written
    clock_gate u_owner_gate (
        .clk         (clk),
        .enable      (release_valid | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (owner_clk)
    );

    always_ff @(posedge owner_clk) begin
        if (!rst_n) begin
            for (int r = 0; r < 32; r++) begin
                owner[r] <= 2'd0;
            end
        end else begin
            owner[release_row] <= owner[release_row] + 1'b1;
        end
    end

    // check the registered ownership against the owners of this cycle
    always_comb begin
        pushed_owned = 1'b1;
        for (int l = 0; l < LANES; l++) begin
            if (head_lane_valid[l] && owner[head_address[l][7:3]] != {head_frame, head_upper[l]}) begin
                pushed_owned = 1'b0;
            end
        end
    end

    pushed_row_owned: assert property (@(posedge clk) disable iff (!rst_n) |picked |-> pushed_owned);

endmodule
