// Accumulator bank unit testbench

module acc_bank_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int QUEUE_DEPTH     = 8;
    localparam int WORDS           = 256;
    localparam int SWEEP_CYCLES    = 256;
    localparam int READ_LATENCY    = 4;
    localparam int DONE_LATENCY    = 5;
    localparam int DRAIN_SLOTS     = 5;
    localparam int WATCHDOG_CYCLES = 1000000;

    // Increments, one octal digit a count lane
    localparam logic [11:0] ONE     = 12'o1111;
    localparam logic [11:0] SEVEN   = 12'o7777;
    localparam logic [11:0] MIXED_A = 12'o5371;
    localparam logic [11:0] MIXED_B = 12'o2746;
    localparam logic [11:0] FILLER  = 12'o3012;

    // Operation kinds at the issue slot
    localparam logic [2:0] OP_IDLE   = 3'd0;
    localparam logic [2:0] OP_VOTE   = 3'd1;
    localparam logic [2:0] OP_READ   = 3'd2;
    localparam logic [2:0] OP_CLEAR  = 3'd3;
    localparam logic [2:0] OP_MARKER = 3'd4;

    typedef struct packed {
        logic [2:0]  kind;
        logic [7:0]  address;
        logic [11:0] increment;
        logic [10:0] marker;
    } op_t;

    // Icarus keeps no structs in queues, so slot lists hold the packed bits
    typedef logic [$bits(op_t)-1:0] slot_t;

    typedef struct packed {
        logic [6:0] row;
        logic       frame;
        logic [2:0] status;
        logic       saturated;
    } done_t;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic [1:0]  push_valid = '0;
    logic [41:0] push_entry = '0;
    logic        pop;
    logic        peak_valid = 1'b0;
    logic        peak_clear = 1'b0;
    logic [7:0]  peak_address = '0;
    logic [31:0] read_data;
    logic [6:0]  done_row;
    logic        done_frame;
    logic [2:0]  done_status;
    logic        done_saturated;
    logic        sweep;

    always #5 clk = !clk;

    acc_bank #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_enable    (1'b0),
        .push_valid     (push_valid),
        .push_entry     (push_entry),
        .pop            (pop),
        .peak_valid     (peak_valid),
        .peak_clear     (peak_clear),
        .peak_address   (peak_address),
        .read_data      (read_data),
        .done_row       (done_row),
        .done_frame     (done_frame),
        .done_status    (done_status),
        .done_saturated (done_saturated),
        .sweep          (sweep)
    );

    // Model of the memory and the queue; Icarus has no associative arrays,
    // so the memory is a plain array that the sweep leaves at zero
    logic [31:0] model_word [WORDS];
    logic [20:0] model_queue [$];
    bit          model_saturated;
    done_t       model_done;

    // Expectations by the cycle they are due in, modulo 8
    bit          read_due [8];
    logic [31:0] read_expected [8];
    logic [7:0]  read_address [8];
    bit          done_due [8];
    done_t       done_expected [8];

    // Words and increments of the directed phases
    logic [7:0]  test_words [4] = '{8'h00, 8'h5A, 8'hA7, 8'hFF};
    logic [11:0] first_increment [4] = '{ONE, SEVEN, ONE, MIXED_A};
    logic [11:0] second_increment [4] = '{ONE, SEVEN, SEVEN, MIXED_B};

    // Operations of the next directed run, one an issue slot
    slot_t slots[$];

    // Counters and run state
    int    cycle;
    bit    pop_expected;
    op_t   issued;
    int    checks;
    int    failures;
    int    read_checks;
    int    memory_checks;
    int    control_checks;
    int    marker_checks;
    bit    collide;
    int    collisions;
    int    double_pushes;
    int    held_behind_peak;
    int    full_queue;
    string phase;

    function automatic logic [31:0] word_of(input logic [7:0] address);
        return model_word[address];
    endfunction

    // Add with saturation; bit 32 flags a lost vote
    function automatic logic [32:0] add_votes(input logic [31:0] word, input logic [11:0] increment);
        logic [32:0] sum;
        sum = '0;
        for (int k = 0; k < 4; k++) begin
            int total;
            total = word[8*k +: 8] + increment[3*k +: 3];
            if (total > 255) begin
                total   = 255;
                sum[32] = 1'b1;
            end
            sum[8*k +: 8] = total[7:0];
        end
        return sum;
    endfunction

    function automatic logic [20:0] entry_of(input op_t op);
        if (op.kind == OP_MARKER) begin
            return {1'b1, 9'd0, op.marker};
        end
        return {1'b0, op.address, op.increment};
    endfunction

    function automatic op_t vote(input logic [7:0] address, input logic [11:0] increment);
        op_t op;
        op = {OP_VOTE, address, increment, 11'd0};
        return op;
    endfunction

    function automatic op_t peak(input logic [2:0] kind, input logic [7:0] address);
        op_t op;
        op = {kind, address, 12'd0, 11'd0};
        return op;
    endfunction

    function automatic op_t idle();
        op_t op;
        op = {OP_IDLE, 8'd0, 12'd0, 11'd0};
        return op;
    endfunction

    function automatic op_t marker(input logic finish, input logic [2:0] status, input logic [6:0] row);
        op_t op;
        op = {OP_MARKER, 8'd0, 12'd0, finish, status, row};
        return op;
    endfunction

    task automatic report_failure(input string what, input logic [7:0] address, input logic [31:0] expected,
                                  input logic [31:0] got);
        failures++;
        $display("acc_bank: FAIL %s, cycle %0d, word %02h, %s: expected %08h, got %08h",
                 phase, cycle, address, what, expected, got);
    endtask

    task automatic check(input string what, input logic [7:0] address, input logic [31:0] expected,
                         input logic [31:0] got);
        checks++;
        if (got !== expected) begin
            report_failure(what, address, expected, got);
        end
    endtask

    // Check the outputs due in this cycle
    task automatic check_outputs();
        // compare pop and sweep inline, because this runs every cycle
        control_checks++;
        checks++;
        if (pop !== pop_expected || sweep !== 1'b0) begin
            report_failure("pop and sweep", '0, {30'd0, pop_expected, 1'b0}, {30'd0, pop, sweep});
        end
        // the updates issued before a peak operation have all been written
        // when its read data is out, and its own write follows at this edge
        if (read_due[cycle % 8]) begin
            read_checks++;
            check("read data", read_address[cycle % 8], read_expected[cycle % 8], read_data);
            memory_checks++;
            check("memory at the read", read_address[cycle % 8], read_expected[cycle % 8],
                  dut.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[read_address[cycle % 8]]);
            read_due[cycle % 8] = 1'b0;
        end
        if (done_due[cycle % 8]) begin
            marker_checks++;
            check("row marker", '0, 32'(done_expected[cycle % 8]),
                  32'({done_row, done_frame, done_status, done_saturated}));
            done_due[cycle % 8] = 1'b0;
        end
    endtask

    // Apply this cycle's issue to the model as the bank will at the edge
    task automatic model_cycle();
        bit take;
        logic [32:0] sum;
        op_t op;

        take = !peak_valid && model_queue.size() != 0;
        op   = idle();
        if (push_valid == 2'b11) double_pushes++;
        if (peak_valid && model_queue.size() != 0) held_behind_peak++;
        if (model_queue.size() == QUEUE_DEPTH) full_queue++;
        if (peak_valid) begin
            op = peak(peak_clear ? OP_CLEAR : OP_READ, peak_address);
        end else if (take) begin
            logic [20:0] entry;
            entry = model_queue.pop_front();
            if (entry[20]) begin
                op = marker(entry[10], entry[9:7], entry[6:0]);
            end else begin
                op = vote(entry[19:12], entry[11:0]);
            end
        end

        case (op.kind)
            OP_VOTE: begin
                sum = add_votes(word_of(op.address), op.increment);
                model_word[op.address] = sum[31:0];
                model_saturated |= sum[32];
            end
            OP_READ, OP_CLEAR: begin
                read_due[(cycle + READ_LATENCY) % 8]      = 1'b1;
                read_expected[(cycle + READ_LATENCY) % 8] = word_of(op.address);
                read_address[(cycle + READ_LATENCY) % 8]  = op.address;
                if (op.kind == OP_CLEAR) begin
                    model_word[op.address] = 32'd0;
                end
            end
            OP_MARKER: begin
                if (op.marker[10]) begin
                    model_done.row       = '0;
                    model_done.frame     = !model_done.frame;
                    model_done.status    = op.marker[9:7];
                    model_done.saturated = model_saturated;
                    model_saturated      = 1'b0;
                end else begin
                    model_done.row = op.marker[6:0];
                end
                done_due[(cycle + DONE_LATENCY) % 8]      = 1'b1;
                done_expected[(cycle + DONE_LATENCY) % 8] = model_done;
            end
            default: ;
        endcase

        if (push_valid[0]) model_queue.push_back(push_entry[20:0]);
        if (push_valid[1]) model_queue.push_back(push_entry[41:21]);
        if (model_queue.size() > QUEUE_DEPTH) begin
            $fatal(1, "acc_bank: testbench overfilled the queue in cycle %0d", cycle);
        end
        pop_expected = take;
        issued       = op;
    endtask

    // Run one cycle with the given inputs
    task automatic step(input logic [1:0] valid, input logic [20:0] first, input logic [20:0] second,
                        input op_t operation);
        @(negedge clk);
        check_outputs();
        push_valid   = valid;
        push_entry   = {second, first};
        peak_valid   = operation.kind == OP_READ || operation.kind == OP_CLEAR;
        peak_clear   = operation.kind == OP_CLEAR;
        peak_address = operation.address;
        model_cycle();
        @(posedge clk);
        cycle++;
        if (cycle > WATCHDOG_CYCLES) begin
            $fatal(1, "acc_bank: watchdog after %0d cycles", cycle);
        end
    endtask

    // Issue one operation a cycle exactly as listed, then drain the pipeline
    task automatic run_slots(input int lanes);
        int next;
        if (model_queue.size() != 0) begin
            $fatal(1, "acc_bank: slots started with a filled queue in cycle %0d", cycle);
        end
        for (int i = 0; i < DRAIN_SLOTS; i++) begin
            slots.push_back(idle());
        end

        next = 0;
        for (int k = -1; k < slots.size(); k++) begin
            op_t         now;
            op_t         ahead;
            int          count;
            bit          blocked;
            logic [20:0] entry [2];

            // push queued operations on up to the given lanes, as early as
            // possible: an entry waits behind peak operations and entries
            // ahead of it, but an idle slot before its own would issue it early
            count   = 0;
            entry   = '{21'd0, 21'd0};
            blocked = 1'b0;
            while (!blocked && count < lanes && next < slots.size()
                   && model_queue.size() + count < QUEUE_DEPTH) begin
                ahead = slots[next];
                if (ahead.kind == OP_IDLE && next > k) begin
                    blocked = 1'b1;
                end else begin
                    if (ahead.kind == OP_VOTE || ahead.kind == OP_MARKER) begin
                        if (next <= k) begin
                            $fatal(1, "acc_bank: slot %0d was not queued in time", next);
                        end
                        entry[count] = entry_of(ahead);
                        count++;
                    end
                    next++;
                end
            end

            now = k >= 0 ? slots[k] : idle();
            step(count == 2 ? 2'b11 : count == 1 ? 2'b01 : 2'b00, entry[0], entry[1], now);
            if (k >= 0 && (issued.kind != now.kind || issued.address != now.address)) begin
                $fatal(1, "acc_bank: slot %0d issued kind %0d to %02h instead of kind %0d to %02h in cycle %0d",
                       k, issued.kind, issued.address, now.kind, now.address, cycle);
            end
        end
    endtask

    task automatic idle_cycles(input int count);
        for (int i = 0; i < count; i++) begin
            step(2'b00, '0, '0, idle());
        end
    endtask

    // Compare a word of the macro with the model, with the pipeline drained
    task automatic check_memory(input logic [7:0] address);
        memory_checks++;
        check("memory", address, word_of(address),
              dut.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address]);
    endtask

    task automatic check_all_memory();
        for (int a = 0; a < WORDS; a++) begin
            check_memory(a[7:0]);
        end
    endtask

    // Count the cycles in which each clock gate of the bank is open
    localparam int GATES = 9;
    string       gate_name [GATES] = '{"queue", "stage 1", "stage 2", "stage 3", "stage 4", "sweep", "h1", "h2",
                                       "done"};
    logic [GATES-1:0] gate_open;
    int          gate_cycles;
    int          open_cycles [GATES];

    assign gate_open = {dut.u_done_gate.enable, dut.u_h2_gate.enable, dut.u_h1_gate.enable,
                        dut.u_sweep_gate.enable, dut.u_stage4_gate.enable, dut.u_stage3_gate.enable,
                        dut.u_stage2_gate.enable, dut.u_stage1_gate.enable, dut.u_queue_gate.enable};

    always @(posedge clk) begin
        if (rst_n) begin
            gate_cycles++;
            for (int g = 0; g < GATES; g++) begin
                open_cycles[g] += gate_open[g];
            end
        end
    end

    // Make a colliding read unknown, as the macro does not define it; the
    // kit's model returns the old word instead, which can hide a missing forward
    bit forced;

    always @(posedge clk) begin
        if (collide && dut.u_sram.read_en && dut.u_sram.write_en
            && dut.u_sram.read_addr == dut.u_sram.write_addr) begin
            collisions++;
            forced = 1'b1;
            #1 force dut.u_sram.read_data = 'x;
        end else if (forced) begin
            forced = 1'b0;
            #1 release dut.u_sram.read_data;
        end
    end

    // Vote twice to a word, read-and-clear it, then read it
    task automatic forward_sequence(input logic [7:0] word, input logic [11:0] first,
                                    input logic [11:0] second, input logic [11:0] preload,
                                    input int filler, input int vote_gap, input int clear_gap,
                                    input int read_gap, input int lanes);
        op_t fill;
        logic [7:0] above;
        logic [7:0] below;
        slots.delete();
        above = word + 8'd1;
        below = word - 8'd1;

        if (preload != '0) begin
            slots.push_back(vote(word, preload));
            for (int i = 0; i < 4; i++) slots.push_back(idle());
        end

        // fill the gaps with nothing, votes to the neighbours or reads of them
        for (int i = 0; i < vote_gap + clear_gap + read_gap + 1; i++) begin
            case (filler)
                0: fill = idle();
                1: fill = vote(i % 2 ? below : above, FILLER);
                default: fill = peak(OP_READ, i % 2 ? below : above);
            endcase
            if (i == 0) begin
                slots.push_back(vote(word, first));
            end else if (i == vote_gap) begin
                slots.push_back(vote(word, second));
            end else if (i == vote_gap + clear_gap) begin
                slots.push_back(peak(OP_CLEAR, word));
            end else if (i == vote_gap + clear_gap + read_gap) begin
                slots.push_back(peak(OP_READ, word));
            end else begin
                slots.push_back(fill);
            end
        end

        // clear the neighbours
        slots.push_back(peak(OP_CLEAR, above));
        slots.push_back(peak(OP_CLEAR, below));
        run_slots(lanes);
        check_memory(below);
        check_memory(word);
        check_memory(above);
    endtask

    // Run one window of five operations, each on the word or a neighbour
    task automatic window(input int pattern);
        logic [7:0] word;
        int code;
        slots.delete();
        word = test_words[pattern % 4];
        code = pattern;
        for (int i = 0; i < 5; i++) begin
            case (code % 5)
                0: slots.push_back(vote(i % 2 ? word - 8'd1 : word + 8'd1, FILLER));
                1: slots.push_back(vote(word, MIXED_A));
                2: slots.push_back(vote(word, SEVEN));
                3: slots.push_back(peak(OP_READ, word));
                default: slots.push_back(peak(OP_CLEAR, word));
            endcase
            code = code / 5;
        end
        slots.push_back(peak(OP_READ, word));
        run_slots(1 + pattern % 2);
        check_memory(word);
    endtask

    // Vote past saturation at one spacing, clear, and send markers
    task automatic saturate(input int gap);
        logic [7:0] word;
        logic [7:0] neighbour;
        slots.delete();
        word      = 8'h10;
        neighbour = 8'h11 + 8'(gap);
        for (int i = 0; i < 40 * gap; i++) begin
            slots.push_back(i % gap ? vote(neighbour, FILLER) : vote(word, 12'o3017));
        end
        slots.push_back(peak(OP_CLEAR, word));
        slots.push_back(marker(1'b1, 3'(gap), 7'd0));
        slots.push_back(peak(OP_CLEAR, neighbour));
        slots.push_back(marker(1'b0, 3'd0, 7'(gap)));
        slots.push_back(marker(1'b1, 3'd0, 7'd0));
        run_slots(2);
        check_memory(word);
        check_memory(neighbour);
    endtask

    // Push up to two random entries and maybe issue a peak operation
    task automatic random_cycle();
        logic [7:0]  address [3];
        logic [20:0] entry [2];
        int          room;
        int          count;
        op_t         operation;
        for (int j = 0; j < 3; j++) begin
            address[j] = test_words[$urandom_range(3)] + 8'($urandom_range(2));
        end
        for (int j = 0; j < 2; j++) begin
            entry[j] = {1'b0, address[j], 12'($urandom)};
        end
        room  = QUEUE_DEPTH - model_queue.size();
        count = $urandom_range(2);
        if (count > room) count = room;
        if ($urandom_range(19) == 0 && room > 0) begin
            count    = 1;
            entry[0] = entry_of(marker($urandom_range(3) == 0, 3'($urandom), 7'($urandom)));
        end
        case ($urandom_range(9))
            0, 1:    operation = peak(OP_READ, address[2]);
            2:       operation = peak(OP_CLEAR, address[2]);
            default: operation = idle();
        endcase
        step(count == 2 ? 2'b11 : count == 1 ? 2'b01 : 2'b00, entry[0], entry[1], operation);
    endtask

    task automatic read_back();
        slots.delete();
        for (int a = 0; a < WORDS; a++) begin
            slots.push_back(peak(OP_READ, a[7:0]));
        end
        run_slots(1);
    endtask

    task automatic report_phase();
        $display("acc_bank: %s done at cycle %0d, %0d checks, %0d failed", phase, cycle, checks, failures);
    endtask

    initial begin
        int seed;
        int random_cycles;
        int sweep_cycles;
        int leftover;

        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("collide=%d", collide)) collide = 1'b0;
        if (!$value$plusargs("random_cycles=%d", random_cycles)) random_cycles = 20000;
        if (collide) begin
            $display("acc_bank: seed %0d, colliding reads unknown", seed);
        end else begin
            $display("acc_bank: seed %0d, colliding reads as the kit's model returns them", seed);
        end
        void'($urandom(seed));

        // Reset and wait for the clear sweep
        phase = "sweep";
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        sweep_cycles = 0;
        while (sweep !== 1'b0) begin
            sweep_cycles++;
            if (sweep_cycles > 2 * SWEEP_CYCLES) $fatal(1, "acc_bank: sweep does not end");
            @(negedge clk);
        end
        control_checks++;
        check("sweep cycles", '0, SWEEP_CYCLES, sweep_cycles);
        control_checks++;
        check("done outputs after reset", '0, 32'd0, 32'({done_row, done_frame, done_status, done_saturated}));
        foreach (model_word[a]) model_word[a] = 32'd0;
        model_done = '0;
        cycle = 0;
        idle_cycles(DRAIN_SLOTS);
        check_all_memory();
        report_phase();

        // Forward from the third update at every spacing, on one and two
        // queue lanes, each increment pair on two words and once preloaded
        phase = "forward sequences";
        foreach (test_words[w]) begin
            for (int lanes = 1; lanes <= 2; lanes++) begin
                for (int preload = 0; preload < 2; preload++) begin
                    int pair;
                    pair = (w + preload) % 4;
                    for (int filler = 0; filler < 3; filler++) begin
                        for (int vote_gap = 1; vote_gap <= 4; vote_gap++) begin
                            for (int clear_gap = 1; clear_gap <= 4; clear_gap++) begin
                                for (int read_gap = 1; read_gap <= 4; read_gap++) begin
                                    forward_sequence(test_words[w], first_increment[pair],
                                                     second_increment[pair], preload ? MIXED_B : '0,
                                                     filler, vote_gap, clear_gap, read_gap, lanes);
                                end
                            end
                        end
                    end
                end
            end
            $display("acc_bank: forward sequences on word %02h, %0d checks", test_words[w], checks);
        end
        report_phase();

        // Every window of five operations on one word
        phase = "windows";
        for (int pattern = 0; pattern < 5 ** 5; pattern++) begin
            window(pattern);
        end
        report_phase();

        // Saturate at every vote spacing, then report it with the end marker
        phase = "saturation";
        for (int gap = 1; gap <= 4; gap++) begin
            saturate(gap);
        end
        report_phase();

        // Random traffic on a few words, the queue filled up to its depth
        phase = "random";
        for (int i = 0; i < random_cycles; i++) begin
            random_cycle();
        end
        while (model_queue.size() != 0) idle_cycles(1);
        idle_cycles(DRAIN_SLOTS);
        check_all_memory();
        report_phase();

        // Read every word back through the peak port
        phase = "read back";
        read_back();
        check_all_memory();
        report_phase();

        $display("acc_bank: %0d read data, %0d memory words, %0d row markers, %0d pop and sweep checks",
                 read_checks, memory_checks, marker_checks, control_checks);
        $display("acc_bank: %0d two-entry pushes, %0d cycles with the queue full, %0d held by a peak operation",
                 double_pushes, full_queue, held_behind_peak);
        $display("acc_bank: %0d unknown colliding reads", collisions);
        for (int g = 0; g < GATES; g++) begin
            $display("acc_bank: %s gate open in %0d of %0d cycles", gate_name[g], open_cycles[g], gate_cycles);
        end
        // require every expectation checked, and colliding reads where asked for
        leftover = 0;
        for (int i = 0; i < 8; i++) begin
            leftover += read_due[i] + done_due[i];
        end
        check("expectations left unchecked", '0, 32'd0, leftover);
        if (collide) begin
            check("colliding reads made unknown", '0, 32'd1, 32'(collisions != 0));
        end
        // require every gate both to open and to stay closed at times
        for (int g = 0; g < GATES; g++) begin
            check({gate_name[g], " gate open and closed"}, '0, 32'd1,
                  32'(open_cycles[g] > 0 && open_cycles[g] < gate_cycles));
        end
        if (checks == 0 || failures != 0) begin
            $display("acc_bank: FAIL (%0d of %0d checks)", failures, checks);
            $fatal(1);
        end
        $display("acc_bank: PASS (%0d checks)", checks);
        $finish;
    end

endmodule
