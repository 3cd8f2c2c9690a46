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

    localparam int LANES        = VOTE_LANES;
    localparam int WIDTH        = 13 * LANES + 13;
    localparam int CREDIT_BITS  = $clog2(QUEUE_DEPTH) + 1;

    logic [WIDTH-1:0]       incoming;
    logic [WIDTH-1:0]       head;
    logic [WIDTH-1:0]       spare;
    logic                   head_valid;
    logic                   spare_valid;
    logic                   accept;
    logic                   head_done;

    logic [LANES-1:0]       lane_valid;
    logic [5:0]             lane_row [LANES];
    logic [5:0]             lane_col [LANES];
    logic                   frame;
    logic                   marker;
    logic                   marker_end;
    logic [6:0]             marker_row;
    logic [2:0]             marker_status;

    logic [2:0]             lane_bank [LANES];
    logic [7:0]             lane_address [LANES];
    logic [10:0]            lane_key [LANES];
    logic [LANES-1:0]       same [LANES];
    logic [LANES-1:0]       leader;
    logic [11:0]            lane_increment [LANES];
    logic [LANES-1:0]       lane_owned;
    logic                   all_owned;

    logic [1:0]             owner [32];
    logic                   end_pending;
    logic [CREDIT_BITS-1:0] credit [8];

    logic [LANES-1:0]       sent;
    logic [LANES-1:0]       remaining;
    logic [LANES-1:0]       first_pick [8];
    logic [LANES-1:0]       second_pick [8];
    logic [LANES-1:0]       picked;
    logic [7:0]             queue_open;
    logic                   marker_go;
    logic [15:0]            push_next;
    logic [335:0]           entry_next;

    assign incoming = {vote_lane_valid, vote_lane_row, vote_lane_col, vote_frame, vote_marker,
                       vote_marker_end, vote_marker_row, vote_marker_status};

    // two-entry skid buffer with a registered ready
    assign accept = vote_valid && vote_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head        <= '0;
            head_valid  <= 1'b0;
            spare       <= '0;
            spare_valid <= 1'b0;
            vote_ready  <= 1'b0;
        end else begin
            if (!head_valid || head_done) begin
                head        <= spare_valid ? spare : incoming;
                head_valid  <= spare_valid || accept;
                spare_valid <= 1'b0;
                vote_ready  <= 1'b1;
            end else begin
                if (accept) begin
                    spare <= incoming;
                end
                spare_valid <= spare_valid || accept;
                vote_ready  <= !(spare_valid || accept);
            end
        end
    end

    // split the head transfer into lanes
    always_comb begin
        lane_valid    = head[WIDTH-1 -: LANES];
        frame         = head[12];
        marker        = head[11];
        marker_end    = head[10];
        marker_row    = head[9:3];
        marker_status = head[2:0];
        for (int l = 0; l < LANES; l++) begin
            lane_row[l]     = head[13 + 6*LANES + 6*l +: 6];
            lane_col[l]     = head[13 + 6*l +: 6];
            lane_bank[l]    = lane_col[l][2:0] ^ {lane_row[l][1:0], 1'b0};
            lane_address[l] = {lane_row[l][4:0], lane_col[l][5:3]};
            lane_key[l]     = {lane_row[l][4:0], lane_col[l]};
        end
    end

    // merge lanes that hit one word; the first such lane leads
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            same[l] = '0;
        end
        for (int l = 0; l < LANES; l++) begin
            same[l][l] = lane_valid[l];
            for (int m = l + 1; m < LANES; m++) begin
                same[l][m] = lane_valid[l] && lane_valid[m] && lane_key[l] == lane_key[m];
                same[m][l] = same[l][m];
            end
        end
        for (int l = 0; l < LANES; l++) begin
            logic [LANES-1:0] earlier;
            earlier = '0;
            for (int m = 0; m < l; m++) begin
                earlier[m] = same[m][l];
            end
            leader[l] = lane_valid[l] && !(|earlier);
        end
        for (int l = 0; l < LANES; l++) begin
            lane_increment[l] = '0;
            for (int m = l; m < LANES; m++) begin
                lane_increment[l][3*(m%4) +: 3] = lane_increment[l][3*(m%4) +: 3] + {2'd0, same[l][m]};
            end
        end
    end

    // check that every vote's ring row belongs to this frame and half
    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            lane_owned[l] = !lane_valid[l] || owner[lane_row[l][4:0]] == {frame, lane_row[l][5]};
        end
    end

    assign all_owned = &lane_owned;

    // pick up to two words a bank within its queue credit
    always_comb begin
        remaining = leader & ~sent;
        picked    = '0;
        for (int b = 0; b < 8; b++) begin
            logic [LANES-1:0] want;
            logic [LANES-1:0] rest;
            want = '0;
            for (int l = 0; l < LANES; l++) begin
                want[l] = remaining[l] && lane_bank[l] == 3'(b) && all_owned && head_valid && !marker;
            end
            first_pick[b]  = want & (~want + 1'b1);
            rest           = want & ~first_pick[b];
            second_pick[b] = rest & (~rest + 1'b1);
            if (credit[b] == '0) begin
                first_pick[b] = '0;
            end
            if (credit[b] < CREDIT_BITS'(2)) begin
                second_pick[b] = '0;
            end
            picked        = picked | first_pick[b] | second_pick[b];
        end
    end

    // send a marker to all banks at once; hold an end marker while the
    // peak stage has not finished the previous frame
    always_comb begin
        for (int b = 0; b < 8; b++) begin
            queue_open[b] = credit[b] != '0;
        end
        marker_go = head_valid && marker && !(marker_end && end_pending) && &queue_open;
        head_done = marker ? marker_go : (remaining & ~picked) == '0;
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
                word_first  = word_first  | ({20{first_pick[b][l]}}  & {lane_address[l], lane_increment[l]});
                word_second = word_second | ({20{second_pick[b][l]}} & {lane_address[l], lane_increment[l]});
            end
            if (marker_go) begin
                push_next[2*b]          = 1'b1;
                entry_next[42*b +: 21]  = {1'b1, 9'd0, marker_end, marker_status, marker_row};
            end else begin
                push_next[2*b]          = |first_pick[b];
                push_next[2*b+1]        = |second_pick[b];
                entry_next[42*b +: 21]  = {1'b0, word_first};
                entry_next[42*b+21 +: 21] = {1'b0, word_second};
            end
        end
    end

    // register the queue ports and track the credit of every queue
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_push  <= '0;
            queue_entry <= '0;
            sent        <= '0;
            end_pending <= 1'b0;
            for (int b = 0; b < 8; b++) begin
                credit[b] <= CREDIT_BITS'(QUEUE_DEPTH);
            end
        end else begin
            queue_push  <= push_next;
            queue_entry <= entry_next;
            sent        <= head_done ? '0 : sent | picked;
            if (marker_go && marker_end) begin
                end_pending <= 1'b1;
            end else if (frame_done) begin
                end_pending <= 1'b0;
            end
            for (int b = 0; b < 8; b++) begin
                credit[b] <= credit[b] - push_next[2*b] - push_next[2*b+1] + queue_pop[b];
            end
        end
    end

    // step the owner of a ring row once its clear is written
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int r = 0; r < 32; r++) begin
                owner[r] <= 2'd0;
            end
        end else if (release_valid) begin
            owner[release_row] <= owner[release_row] + 1'b1;
        end
    end

endmodule
