// Peak stage unit testbench

module peak_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int RECORD_DEPTH    = 16;
    localparam int READ_LATENCY    = 4;
    localparam int MARKER_DELAYS   = 8;
    localparam int GRID            = 64;
    localparam int MIN_VOTES       = 16;
    localparam int DRAIN_LIMIT     = 200000;
    localparam int WATCHDOG_CYCLES = 3000000;

    // Record entry fields of the stage
    localparam int F_VALUE = 58;
    localparam int F_END   = 57;
    localparam int F_SAT   = 56;
    localparam int F_K     = 54;
    localparam int F_COUNT = 46;
    localparam int F_SUM   = 34;
    localparam int F_COL   = 28;
    localparam int F_X     = 17;
    localparam int F_ROW   = 11;
    localparam int F_Y     = 0;

    // Row kinds of a generated frame
    localparam int ROW_EMPTY  = 0;
    localparam int ROW_SPARSE = 1;
    localparam int ROW_DENSE  = 2;
    localparam int ROW_FEW    = 3;
    localparam int ROW_EXACT  = 4;

    // disk_ready modes
    localparam int READY_HIGH   = 0;
    localparam int READY_LOW    = 1;
    localparam int READY_RANDOM = 2;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         peak_valid;
    logic         peak_clear;
    logic [7:0]   peak_address;
    logic [255:0] read_data = '0;
    logic [55:0]  done_row = '0;
    logic [7:0]   done_frame = '0;
    logic [7:0]   done_saturated = '0;
    logic [2:0]   done_status = '0;
    logic         release_valid;
    logic [4:0]   release_row;
    logic         frame_done;
    logic [7:0]   min_votes = 8'(MIN_VOTES);
    logic [31:0]  radii = 32'h9C_93_8A_85;
    logic         disk_valid;
    logic [63:0]  disk_data;
    logic         disk_ready = 1'b0;
    logic         sweep = 1'b1;
    logic         frame_start = 1'b0;
    logic         long_frame = 1'b0;
    logic         status_clear_toggle = 1'b0;
    logic [4:0]   status_clear_mask = '0;
    logic         core_idle;
    logic [4:0]   core_status;
    logic [31:0]  frame_count;

    always #5 clk = !clk;

    peak #(
        .RECORD_DEPTH (RECORD_DEPTH)
    ) dut (
        .clk                 (clk),
        .rst_n               (rst_n),
        .test_enable         (1'b0),
        .peak_valid          (peak_valid),
        .peak_clear          (peak_clear),
        .peak_address        (peak_address),
        .read_data           (read_data),
        .done_row            (done_row),
        .done_frame          (done_frame),
        .done_saturated      (done_saturated),
        .done_status         (done_status),
        .release_valid       (release_valid),
        .release_row         (release_row),
        .frame_done          (frame_done),
        .min_votes           (min_votes),
        .radii               (radii),
        .settings_reset      (1'b0),
        .disk_valid          (disk_valid),
        .disk_data           (disk_data),
        .disk_ready          (disk_ready),
        .sweep               (sweep),
        .frame_start         (frame_start),
        .long_frame          (long_frame),
        .status_clear_toggle (status_clear_toggle),
        .status_clear_mask   (status_clear_mask),
        .core_idle           (core_idle),
        .core_status         (core_status),
        .frame_count         (frame_count)
    );

    // Counts of the frame being written, and the eight banks as words
    logic [7:0]  grid [GRID][GRID][4];
    bit          planted [GRID][GRID][4];
    int          row_kind [GRID];
    logic [31:0] bank_word [8][256];

    // Responses to peak reads, by the cycle they are due in, modulo 8
    logic [255:0] response [8];
    bit           response_due [8];

    // Ring row releases, and the frame markers before the bank delays
    int          releases [32];
    logic [18:0] marker_history [MARKER_DELAYS];
    logic [18:0] marker;
    int          marker_delay [8];

    // Expected entries of generated frames, records as the stage forms
    // them with their frame numbers, and the frames they belong to
    logic [62:0] planned [$];
    logic [62:0] formed [$];
    int          formed_frame [$];

    // disk_ready driver
    int          ready_mode;
    int          ready_left;
    int          ready_percent;
    int          low_until;
    int          exact_peaks;

    // Run state and counters
    int          cycle;
    int          frames_written;
    int          frames_formed;
    int          frames_closed;
    int          records_formed;
    int          records_taken;
    int          end_records_taken;
    int          checks;
    int          failures;
    int          full_cycles;
    int          full_low_cycles;
    int          waiting_groups;
    int          two_peak_steps;
    int          low_stretches;
    logic [31:0] model_frame_count;
    bit          end_accepted;
    logic [7:0]  model_in_flight;
    bit          idle_expected;
    bit          start_pending;
    logic [4:0]  model_status;
    bit          model_clear_seen;
    bit          waiting;
    logic [63:0] waiting_data;
    bit          monitor_on;
    string       phase;

    task automatic fail(input string message);
        failures++;
        if (failures <= 20) begin
            $display("peak: FAIL %s, cycle %0d: %s", phase, cycle, message);
        end
    endtask

    task automatic check(input string what, input logic [63:0] expected, input logic [63:0] got);
        checks++;
        if (got !== expected) begin
            fail($sformatf("%s: expected %016h, got %016h", what, expected, got));
        end
    endtask

    // Record of the port for a formed entry, with the centroid divided as
    // the specification gives it
    function automatic logic [10:0] centroid(input logic [5:0] index, input logic [10:0] moment,
                                             input logic [11:0] sum);
        int signed_moment;
        int quotient;
        int value;
        signed_moment = $signed(moment);
        quotient      = (32 * (signed_moment < 0 ? -signed_moment : signed_moment)) / int'(sum);
        value         = 32 * int'(index) + 8 + (signed_moment < 0 ? -quotient : quotient);
        return value[10:0];
    endfunction

    function automatic logic [63:0] port_record(input logic [62:0] entry, input int frame);
        logic [1:0] k;
        if (entry[F_END]) begin
            return {2'b10, 6'd0, entry[F_COUNT +: 4], 4'd0, entry[F_Y +: 16], 32'(frame)};
        end
        k = entry[F_K +: 2];
        return {2'b01, entry[F_SAT], k, entry[F_VALUE +: 5],
                centroid(entry[F_COL +: 6], entry[F_X +: 11], entry[F_SUM +: 12]),
                centroid(entry[F_ROW +: 6], entry[F_Y +: 11], entry[F_SUM +: 12]),
                entry[F_COUNT +: 8], entry[F_SUM +: 12], 12'(frame)};
    endfunction

    function automatic logic [7:0] count_at(input int row, input int column, input int k);
        if (row < 0 || row >= GRID || column < 0 || column >= GRID || k < 0 || k > 3) begin
            return 8'd0;
        end
        return grid[row][column][k];
    endfunction

    // A peak may stand only where no other peak is a neighbor. Icarus 13
    // crashes on a return from inside these loops, so a flag collects the
    // result.
    function automatic bit free_spot(input int row, input int column, input int k);
        bit free;
        free = 1'b1;
        for (int dr = -1; dr <= 1; dr++) begin
            for (int dc = -1; dc <= 1; dc++) begin
                for (int dk = -1; dk <= 1; dk++) begin
                    if (row + dr >= 0 && row + dr < GRID && column + dc >= 0 && column + dc < GRID
                        && k + dk >= 0 && k + dk <= 3) begin
                        if (planted[row + dr][column + dc][k + dk]) free = 1'b0;
                    end
                end
            end
        end
        return free;
    endfunction

    task automatic plant(input int row, input int column, input int k);
        if (free_spot(row, column, k)) begin
            planted[row][column][k] = 1'b1;
            grid[row][column][k]    = $urandom_range(9) == 0 ? 8'd255 : 8'($urandom_range(254, MIN_VOTES));
        end
    endtask

    // Entry the stage forms for a planted peak
    function automatic logic [62:0] peak_entry(input int row, input int column, input int k);
        logic        saturated;
        logic [11:0] sum;
        logic [10:0] moment_x;
        logic [10:0] moment_y;
        saturated = 1'b0;
        sum       = '0;
        moment_x  = '0;
        moment_y  = '0;
        for (int dr = -1; dr <= 1; dr++) begin
            for (int dc = -1; dc <= 1; dc++) begin
                for (int dk = -1; dk <= 1; dk++) begin
                    if (count_at(row + dr, column + dc, k + dk) == 8'd255) saturated = 1'b1;
                end
                sum      = sum + 12'(count_at(row + dr, column + dc, k));
                moment_x = moment_x + 11'(dc * int'(count_at(row + dr, column + dc, k)));
                moment_y = moment_y + 11'(dr * int'(count_at(row + dr, column + dc, k)));
            end
        end
        return {radii[8*k +: 5], 1'b0, saturated, 2'(k), grid[row][column][k], sum, 6'(column), moment_x,
                6'(row), moment_y};
    endfunction

    // Make the counts of one frame from its row kinds, and list the
    // entries it must give in row, column and radius order
    task automatic make_frame(input bit blank, input logic [2:0] status, input logic [7:0] saturated);
        int          disks;
        int          column;
        int          radius;
        logic [62:0] end_entry;
        for (int r = 0; r < GRID; r++) begin
            for (int c = 0; c < GRID; c++) begin
                for (int k = 0; k < 4; k++) begin
                    grid[r][c][k]    = blank ? 8'd0 : 8'($urandom_range(MIN_VOTES - 1));
                    planted[r][c][k] = 1'b0;
                end
            end
        end
        if (!blank) begin
            for (int r = 0; r < GRID; r++) begin
                case (row_kind[r])
                    ROW_DENSE: begin
                        for (int c = r % 4 == 0 ? 0 : 1; c < GRID; c += 2) begin
                            plant(r, c, 0);
                            plant(r, c, 2);
                        end
                    end
                    ROW_SPARSE, ROW_FEW: begin
                        for (int i = 0; i < (row_kind[r] == ROW_SPARSE ? 6 : 2); i++) begin
                            column = $urandom_range(GRID - 1);
                            radius = $urandom_range(3);
                            plant(r, column, radius);
                        end
                    end
                    ROW_EXACT: begin
                        for (int i = 0; i < exact_peaks; i++) begin
                            plant(r, 12 * i + 3, 1);
                        end
                    end
                    default: ;
                endcase
            end
        end
        disks = 0;
        for (int r = 0; r < GRID; r++) begin
            for (int c = 0; c < GRID; c++) begin
                for (int k = 0; k < 4; k++) begin
                    if (planted[r][c][k]) begin
                        planned.push_back(peak_entry(r, c, k));
                        disks++;
                    end
                end
            end
        end
        end_entry                = '0;
        end_entry[F_END]         = 1'b1;
        end_entry[F_COUNT +: 4]  = {status[2], |saturated, status[1:0]};
        end_entry[F_Y +: 16]     = 16'(disks);
        planned.push_back(end_entry);
    endtask

    // Run one cycle: drive this cycle's inputs after the falling edge
    task automatic step();
        logic [18:0] seen;
        @(negedge clk);
        if (cycle > WATCHDOG_CYCLES) begin
            $display("peak: FAIL watchdog after %0d cycles in %s", cycle, phase);
            $fatal(1);
        end

        // read data of the slot that arrives now, noise otherwise
        if (response_due[cycle % 8]) begin
            read_data = response[cycle % 8];
            response_due[cycle % 8] = 1'b0;
        end else begin
            for (int b = 0; b < 8; b++) read_data[32*b +: 32] = $urandom;
        end

        // markers reach the banks after their own delays; bank 0 gives the status
        for (int d = MARKER_DELAYS - 1; d > 0; d--) marker_history[d] = marker_history[d - 1];
        marker_history[0] = marker;
        for (int b = 0; b < 8; b++) begin
            seen = marker_history[marker_delay[b]];
            done_row[7*b +: 7] = seen[18:12];
            done_frame[b]      = seen[11];
            done_saturated[b]  = seen[b];
            if (b == 0) done_status = seen[10:8];
        end

        // disk_ready in stretches of one mode
        if (cycle < low_until) begin
            disk_ready = 1'b0;
        end else begin
            if (ready_left == 0) begin
                case ($urandom_range(9))
                    0, 1, 2: begin
                        ready_mode = READY_LOW;
                        ready_left = $urandom_range(4000, 300);
                        low_stretches++;
                    end
                    3, 4, 5: begin
                        ready_mode    = READY_RANDOM;
                        ready_left    = $urandom_range(2000, 100);
                        ready_percent = $urandom_range(90, 5);
                    end
                    default: begin
                        ready_mode = READY_HIGH;
                        ready_left = $urandom_range(1500, 50);
                    end
                endcase
            end
            ready_left--;
            case (ready_mode)
                READY_LOW:    disk_ready = 1'b0;
                READY_RANDOM: disk_ready = $urandom_range(99) < ready_percent;
                default:      disk_ready = 1'b1;
            endcase
        end

        // side inputs: frame starts, long-frame faults and status clears
        frame_start   = start_pending;
        start_pending = 1'b0;
        long_frame    = $urandom_range(2999) == 0;
        if ($urandom_range(999) == 0) begin
            status_clear_toggle = !status_clear_toggle;
            status_clear_mask   = 5'($urandom);
        end
    endtask

    task automatic steps(input int count);
        for (int i = 0; i < count; i++) step();
    endtask

    // Write one grid row into the banks; the ring row must be cleared
    task automatic write_row(input int row);
        for (int c = 0; c < GRID; c++) begin
            logic [2:0] bank;
            logic [7:0] address;
            bank    = 3'(c) ^ {2'(row), 1'b0};
            address = {5'(row), 3'(c >> 3)};
            checks++;
            if (bank_word[bank][address] !== 32'd0) begin
                fail($sformatf("ring row %0d not cleared before grid row %0d, bank %0d word %02h holds %08h",
                               row % 32, row, bank, address, bank_word[bank][address]));
            end
            bank_word[bank][address] = {grid[row][c][3], grid[row][c][2], grid[row][c][1], grid[row][c][0]};
        end
    endtask

    // Send one frame as the banks would: rows once their ring rows are
    // released, the row markers, then the end marker once the stage has
    // closed the frame before
    task automatic send_frame(input int row_gap, input bit blank, input int low_cycles);
        logic [2:0] status;
        logic [7:0] saturated;
        status    = 3'($urandom);
        saturated = $urandom_range(3) == 0 ? 8'(1 << $urandom_range(7)) : 8'd0;
        make_frame(blank, status, saturated);
        low_until     = cycle + low_cycles;
        start_pending = 1'b1;
        for (int row = 0; row < GRID; row++) begin
            int use_count;
            use_count = 2 * frames_written + (row >= 32 ? 1 : 0);
            while (releases[row % 32] < use_count) step();
            write_row(row);
            marker[18:12] = row == GRID - 1 ? 7'd126 : (row >= 50 ? 7'd125 : 7'(2 * row + 25));
            steps(row_gap == 0 ? 1 : $urandom_range(row_gap));
        end
        while (frames_closed < frames_written) step();
        marker[18:12] = 7'd0;
        marker[11]    = !marker[11];
        marker[10:8]  = status;
        marker[7:0]   = saturated;
        frames_written++;
        step();
    endtask

    // Wait until every formed record has left and every frame is closed
    task automatic drain();
        int waited;
        waited = 0;
        while ((formed.size() != 0 || frames_closed < frames_written || planned.size() != 0)
               && waited <= DRAIN_LIMIT) begin
            step();
            waited++;
        end
        if (waited > DRAIN_LIMIT) begin
            fail($sformatf("not drained: %0d formed records and %0d frames waiting", formed.size(),
                           frames_written - frames_closed));
        end
        steps(20);
    endtask

    task automatic report_phase();
        $display("peak: %s done at cycle %0d, %0d frames, %0d records formed, %0d taken, %0d checks, %0d failed",
                 phase, cycle, frames_formed, records_formed, records_taken, checks, failures);
    endtask

    // Reset the stage and the models; the banks are in reset too, so their
    // markers read zero from the first reset cycle
    task automatic reset_stage(input int cycles);
        @(negedge clk);
        rst_n = 1'b0;
        sweep = 1'b1;
        for (int b = 0; b < 8; b++) begin
            for (int a = 0; a < 256; a++) bank_word[b][a] = 32'd0;
        end
        foreach (releases[r]) releases[r] = 0;
        foreach (response_due[i]) response_due[i] = 1'b0;
        marker = '0;
        foreach (marker_history[d]) marker_history[d] = '0;
        done_row       = '0;
        done_frame     = '0;
        done_saturated = '0;
        done_status    = '0;
        planned.delete();
        formed.delete();
        formed_frame.delete();
        frames_written    = 0;
        frames_formed     = 0;
        frames_closed     = 0;
        model_frame_count = '0;
        end_accepted      = 1'b0;
        model_in_flight   = '0;
        idle_expected     = 1'b0;
        model_status      = '0;
        model_clear_seen  = 1'b0;
        waiting           = 1'b0;
        start_pending     = 1'b0;
        low_until         = 0;
        steps(cycles);
        rst_n      = 1'b1;
        monitor_on = 1'b1;
        steps(20);
        sweep = 1'b0;
        steps(10);
    endtask

    // Watch the stage at every rising edge, before it updates
    always @(posedge clk) begin
        logic [255:0] words;
        logic [4:0]   status_set;
        logic [4:0]   status_clear;
        logic [62:0]  entry;
        logic         placed_marked;
        int           frame;

        if (!rst_n) begin
            monitor_on = 1'b0;
        end

        if (monitor_on) begin
            // answer a read with the counts held now, and clear on a clear
            if (peak_valid) begin
                for (int b = 0; b < 8; b++) begin
                    words[32*b +: 32] = bank_word[b][peak_address];
                    if (peak_clear) bank_word[b][peak_address] = 32'd0;
                end
                response[(cycle + READ_LATENCY) % 8]     = words;
                response_due[(cycle + READ_LATENCY) % 8] = 1'b1;
            end
            if (release_valid) releases[release_row]++;
            if (frame_done) frames_closed++;

            // take each record where the stage forms it, and compare it with
            // the planted peaks
            for (int j = 0; j < 2; j++) begin
                if (dut.held_valid[j]) begin
                    checks++;
                    if (planned.size() == 0) begin
                        fail($sformatf("record %014h formed with none planned", dut.held_entry[j]));
                    end else begin
                        check("formed record", 64'(planned.pop_front()), 64'(dut.held_entry[j]));
                    end
                    formed.push_back(dut.held_entry[j]);
                    formed_frame.push_back(frames_formed);
                    records_formed++;
                end
            end
            if (dut.held_valid[1]) two_peak_steps++;
            if (dut.close_frame) begin
                if (planned.size() == 0) begin
                    fail("frame closed with nothing planned");
                end else begin
                    check("formed end record", 64'(planned.pop_front()), 64'(dut.end_entry));
                end
                formed.push_back(dut.end_entry);
                formed_frame.push_back(frames_formed);
                frames_formed++;
            end

            // compare what leaves the port with the oldest formed record
            if (disk_valid && disk_ready) begin
                if (formed.size() == 0) begin
                    fail($sformatf("record %016h left with none formed", disk_data));
                end else begin
                    entry = formed.pop_front();
                    frame = formed_frame.pop_front();
                    check($sformatf("record %0d at the port", records_taken), port_record(entry, frame), disk_data);
                end
                records_taken++;
                if (disk_data[63]) end_records_taken++;
            end

            // a waiting record holds
            if (waiting) begin
                checks++;
                if (!disk_valid || disk_data !== waiting_data) begin
                    fail($sformatf("record changed while waiting, %016h to %016h", waiting_data, disk_data));
                end
            end
            placed_marked = disk_valid && !waiting && disk_data[63] && disk_data[55];
            waiting       = disk_valid && !disk_ready;
            waiting_data  = disk_data;

            // frame count, frames in flight and sticky status, one register
            // stage behind their causes
            check("frame count", 64'(model_frame_count), 64'(frame_count));
            check("idle", 64'(idle_expected), 64'(core_idle));
            check("status", 64'(model_status), 64'(core_status));
            idle_expected     = !sweep && model_in_flight == 8'd0 && !frame_start;
            model_frame_count = model_frame_count + 32'(end_accepted);
            model_in_flight   = model_in_flight + 8'(frame_start) - 8'(end_accepted);
            end_accepted      = disk_valid && disk_ready && disk_data[63];
            status_set        = {placed_marked, dut.close_frame && |done_saturated,
                                 dut.close_frame && done_status[1], long_frame, dut.close_frame && done_status[0]};
            status_clear      = model_clear_seen != status_clear_toggle ? status_clear_mask : 5'd0;
            model_status      = (model_status & ~status_clear) | status_set;
            model_clear_seen  = status_clear_toggle;

            // note how hard the FIFO is pressed
            if (dut.write_pointer - dut.read_pointer == 5'(RECORD_DEPTH)) begin
                full_cycles++;
                if (!disk_ready) full_low_cycles++;
            end
            if (dut.deciding && !dut.cursor_done && !dut.start_group && (dut.cursor_group != 0 || dut.rows_ready)) begin
                waiting_groups++;
            end
        end
        cycle++;
    end

    // A row of 3 or 4 peaks fills the port and leaves one or two records
    // in the FIFO while disk_ready is low; rows of eight peaks a group
    // follow, so that a group waits for credit behind a group that forms
    // two peaks a step
    task automatic credit_frame(input int peaks);
        foreach (row_kind[r]) row_kind[r] = ROW_EMPTY;
        row_kind[1] = ROW_EXACT;
        row_kind[4] = ROW_DENSE;
        row_kind[8] = ROW_DENSE;
        exact_peaks = peaks;
        send_frame(0, 1'b0, 3000);
    endtask

    // Choose the row kinds of a random frame
    task automatic random_rows(input int dense_percent, input int sparse_percent);
        int draw;
        foreach (row_kind[r]) begin
            draw = $urandom_range(99);
            if (draw < dense_percent) begin
                row_kind[r] = ROW_DENSE;
            end else if (draw < dense_percent + sparse_percent) begin
                row_kind[r] = $urandom_range(1) ? ROW_SPARSE : ROW_FEW;
            end else begin
                row_kind[r] = ROW_EMPTY;
            end
        end
    endtask

    initial begin
        int seed;
        int frames;
        int leftover;

        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("frames=%d", frames)) frames = 8;
        $display("peak: seed %0d, %0d random frames", seed, frames);
        void'($urandom(seed));
        foreach (marker_delay[b]) marker_delay[b] = $urandom_range(MARKER_DELAYS - 1);
        $display("peak: bank marker delays %0d %0d %0d %0d %0d %0d %0d %0d", marker_delay[0], marker_delay[1],
                 marker_delay[2], marker_delay[3], marker_delay[4], marker_delay[5], marker_delay[6], marker_delay[7]);

        phase      = "reset";
        cycle      = 0;
        ready_left = 0;
        reset_stage(4);
        report_phase();

        // One or two records left in the FIFO with the port full, then
        // groups of eight peaks behind them, disk_ready low for a while
        phase = "credit";
        for (int trial = 0; trial < 4; trial++) begin
            drain();
            credit_frame(3 + trial % 2);
            $display("peak: credit frame %0d with %0d peaks in row 1 sent at cycle %0d", trial, 3 + trial % 2, cycle);
        end
        drain();
        report_phase();

        // Frames of dense rows, sent fast, with disk_ready in long stretches
        phase = "dense";
        for (int f = 0; f < frames / 2; f++) begin
            random_rows(8, 30);
            send_frame($urandom_range(3) == 0 ? 40 : 0, 1'b0, 0);
            $display("peak: dense frame %0d sent at cycle %0d, %0d records formed", f, cycle, records_formed);
        end
        drain();
        report_phase();

        // Mixed frames, some blank, rows sent at different rates
        phase = "mixed";
        for (int f = 0; f < frames / 2; f++) begin
            random_rows($urandom_range(8), $urandom_range(60));
            send_frame($urandom_range(3) * 30, $urandom_range(5) == 0, 0);
            $display("peak: mixed frame %0d sent at cycle %0d, %0d records formed", f, cycle, records_formed);
        end
        drain();
        report_phase();

        // A core reset with records in flight loses them; the stage must
        // then start again from frame 0
        phase = "reset in flight";
        random_rows(8, 30);
        fork
            send_frame(0, 1'b0, 100000);
            repeat (3000) @(posedge clk);
        join_any
        disable fork;
        $display("peak: core reset at cycle %0d with %0d records formed and not taken", cycle, formed.size());
        reset_stage(6);
        for (int f = 0; f < 2; f++) begin
            random_rows(8, 30);
            send_frame(0, 1'b0, 0);
        end
        drain();
        report_phase();

        $display("peak: %0d records formed, %0d taken, %0d end records, %0d steps with two peaks",
                 records_formed, records_taken, end_records_taken, two_peak_steps);
        $display("peak: %0d cycles with the FIFO full, %0d of them with disk_ready low, %0d low stretches",
                 full_cycles, full_low_cycles, low_stretches);
        $display("peak: %0d cycles with a group waiting for credit", waiting_groups);

        // require the FIFO pressed full with disk_ready low, and groups held for credit
        leftover = formed.size() + planned.size();
        check("records left over", 64'd0, 64'(leftover));
        check("FIFO full while disk_ready is low", 64'd1, 64'(full_low_cycles != 0));
        check("groups waiting for credit", 64'd1, 64'(waiting_groups != 0));
        if (checks == 0 || failures != 0) begin
            $display("peak: FAIL (%0d of %0d checks)", failures, checks);
            $fatal(1);
        end
        $display("peak: PASS (%0d checks)", checks);
        $finish;
    end

endmodule
