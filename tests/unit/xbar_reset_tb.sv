// Vote crossbar reset state unit testbench
//
// Holds the crossbar in reset for RESET_CYCLES core cycles with random transfers offered on the vote
// port, and checks after every edge that the skid buffer and every lane of the decoded head hold the
// reset values that vote_xbar.sv gives them (all zero), that no queue is pushed and that vote_ready is
// low. It then releases the reset with vote_valid low and checks that the crossbar raises vote_ready,
// pushes nothing and keeps its head empty, and finally that one offered transfer loads every lane of the
// head with its decoded bank and address. The head's reset values are never read through the ports,
// since the head is empty in reset, so only this test sees a wrong one.

module xbar_reset_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int LANES        = 8;
    localparam int QUEUE_DEPTH  = 8;
    localparam int RESET_CYCLES = 16;
    localparam int IDLE_CYCLES  = 8;

    logic                 clk = 1'b0;
    logic                 rst_n = 1'b0;
    logic                 vote_valid = 1'b0;
    logic                 vote_ready;
    logic [LANES-1:0]     vote_lane_valid = '0;
    logic [LANES*6-1:0]   vote_lane_row = '0;
    logic [LANES*6-1:0]   vote_lane_col = '0;
    logic                 vote_frame = 1'b0;
    logic                 vote_marker = 1'b0;
    logic                 vote_marker_end = 1'b0;
    logic [6:0]           vote_marker_row = '0;
    logic [2:0]           vote_marker_status = '0;
    logic [15:0]          queue_push;
    logic [335:0]         queue_entry;
    int                   errors = 0;
    int                   checks = 0;

    vote_xbar #(
        .VOTE_LANES  (LANES),
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_enable        (1'b0),
        .vote_valid         (vote_valid),
        .vote_ready         (vote_ready),
        .vote_lane_valid    (vote_lane_valid),
        .vote_lane_row      (vote_lane_row),
        .vote_lane_col      (vote_lane_col),
        .vote_frame         (vote_frame),
        .vote_marker        (vote_marker),
        .vote_marker_end    (vote_marker_end),
        .vote_marker_row    (vote_marker_row),
        .vote_marker_status (vote_marker_status),
        .queue_push         (queue_push),
        .queue_entry        (queue_entry),
        .queue_pop          (8'h00),
        .release_valid      (1'b0),
        .release_row        (5'd0),
        .frame_done         (1'b0)
    );

    always #5 clk = ~clk;

    task automatic fail(string text);
        $display("xbar_reset: ERROR %s", text);
        errors++;
    endtask

    // Offer a random transfer of votes on the vote port
    task automatic offer_random();
        vote_valid         = $urandom_range(0, 1);
        vote_lane_valid    = LANES'($urandom);
        vote_lane_row      = {$urandom, $urandom};
        vote_lane_col      = {$urandom, $urandom};
        vote_frame         = $urandom_range(0, 1);
        vote_marker        = 1'b0;
        vote_marker_end    = 1'b0;
        vote_marker_row    = '0;
        vote_marker_status = '0;
    endtask

    // Every register of the skid buffer and the head at its reset value
    task automatic check_reset_state(string when);
        checks++;
        if (dut.spare_valid !== 1'b0 || dut.spare !== '0) begin
            fail($sformatf("%s: skid buffer spare_valid %b, spare %h", when, dut.spare_valid, dut.spare));
        end
        if (dut.head_valid !== 1'b0 || dut.head_frame !== 1'b0 || dut.head_marker !== 1'b0
                || dut.head_marker_end !== 1'b0 || dut.head_marker_row !== '0 || dut.head_marker_status !== '0
                || dut.head_lane_valid !== '0 || dut.head_upper !== '0 || dut.head_leader !== '0
                || dut.head_owned !== 1'b0) begin
            fail($sformatf("%s: head valid %b frame %b marker %b lanes %b upper %b leader %b owned %b", when,
                           dut.head_valid, dut.head_frame, dut.head_marker, dut.head_lane_valid, dut.head_upper,
                           dut.head_leader, dut.head_owned));
        end
        for (int l = 0; l < LANES; l++) begin
            if (dut.head_bank[l] !== '0 || dut.head_address[l] !== '0 || dut.head_increment[l] !== '0) begin
                fail($sformatf("%s: head lane %0d bank %h address %h increment %h, reset value 0", when, l,
                               dut.head_bank[l], dut.head_address[l], dut.head_increment[l]));
            end
        end
    endtask

    initial begin
        int seed;
        logic [5:0] row;
        logic [5:0] col;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        $display("xbar_reset: seed %0d, %0d lanes", seed, LANES);
        void'($urandom(seed));

        // Reset with random transfers offered
        for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
            @(negedge clk);
            if (cycle > 0) begin
                check_reset_state($sformatf("reset cycle %0d", cycle));
                if (vote_ready !== 1'b0 || queue_push !== '0) begin
                    fail($sformatf("reset cycle %0d: vote_ready %b, queue_push %h", cycle, vote_ready, queue_push));
                end
            end
            offer_random();
        end

        // Release the reset with nothing offered
        vote_valid = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
        for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
            @(negedge clk);
            checks++;
            if (dut.head_valid !== 1'b0 || queue_push !== '0) begin
                fail($sformatf("idle cycle %0d: head_valid %b, queue_push %h", cycle, dut.head_valid, queue_push));
            end
            if (cycle > 0 && vote_ready !== 1'b1) begin
                fail($sformatf("idle cycle %0d: vote_ready %b after the reset", cycle, vote_ready));
            end
        end

        // One transfer with every lane valid loads every lane of the head with its bank and address
        offer_random();
        vote_valid = 1'b1;
        vote_lane_valid = '1;
        @(negedge clk);
        vote_valid = 1'b0;
        checks++;
        if (dut.head_valid !== 1'b1 || dut.head_lane_valid !== '1) begin
            fail($sformatf("the offered transfer did not load the head: valid %b, lanes %b", dut.head_valid,
                           dut.head_lane_valid));
        end
        for (int l = 0; l < LANES; l++) begin
            row = vote_lane_row[6*l +: 6];
            col = vote_lane_col[6*l +: 6];
            if (dut.head_address[l] !== {row[4:0], col[5:3]} || dut.head_bank[l] !== (col[2:0] ^ {row[1:0], 1'b0})) begin
                fail($sformatf("head lane %0d: bank %h address %h for row %0d column %0d", l, dut.head_bank[l],
                               dut.head_address[l], row, col));
            end
        end

        if (errors == 0) begin
            $display("xbar_reset: PASS (%0d checks)", checks);
        end else begin
            $display("xbar_reset: FAIL (%0d errors in %0d checks)", errors, checks);
        end
        $finish;
    end

endmodule
