// Peak stage

module peak #(
    parameter int RECORD_DEPTH = 16
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,

    output logic         peak_valid,
    output logic         peak_clear,
    output logic [7:0]   peak_address,
    input  logic [255:0] read_data,

    input  logic [55:0]  done_row,
    input  logic [7:0]   done_frame,
    input  logic [7:0]   done_saturated,
    input  logic [2:0]   done_status,

    output logic         release_valid,
    output logic [4:0]   release_row,
    output logic         frame_done,

    input  logic [7:0]   min_votes,
    input  logic [31:0]  radii,
    input  logic         settings_reset,

    output logic         disk_valid,
    output logic [63:0]  disk_data,
    input  logic         disk_ready,

    input  logic         sweep,
    input  logic         frame_start,
    input  logic         long_frame,
    input  logic         status_clear_toggle,
    input  logic [4:0]   status_clear_mask,
    output logic         core_idle,
    output logic [4:0]   core_status,
    output logic [31:0]  frame_count
);

    localparam int POINTER_BITS  = $clog2(RECORD_DEPTH);
    localparam int TAG_STAGES    = 5;
    localparam int TAG_BITS      = 14;
    localparam int DIVIDE_STAGES = 6;

    // record entry fields; an end entry keeps its status in the count field
    // and its number of disk records in the y field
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

    // row scheduler
    logic                  frame_parity;
    logic [5:0]            cursor_pass;
    logic [3:0]            cursor_group;
    logic                  cursor_done;
    logic [1:0]            issue_count;
    logic [7:0]            reserved;
    logic [7:0]            used;
    logic [6:0]            need_row;
    logic                  rows_ready;
    logic                  all_ended;
    logic                  deciding;
    logic                  start_group;
    logic                  issuing;
    logic [5:0]            issue_row;
    logic                  issue_exists;
    logic                  issue_clear;
    logic                  close_frame;

    // read return tags, aligned with the bank pipeline; a tag word is
    // {slot, zero, clear, group, pass}
    logic [TAG_BITS-1:0]   issued_tag;
    logic [TAG_BITS-1:0]   tag_word  [TAG_STAGES];
    logic                  tag_valid [TAG_STAGES];
    logic [1:0]            tag_slot  [TAG_STAGES];
    logic                  tag_zero  [TAG_STAGES];
    logic                  tag_clear [TAG_STAGES];
    logic [3:0]            tag_group [TAG_STAGES];
    logic [5:0]            tag_pass  [TAG_STAGES];
    logic                  arrive_valid;
    logic [1:0]            arrive_slot;
    logic [3:0]            arrive_group;
    logic [5:0]            arrive_pass;
    logic [5:0]            arrive_row;
    logic [31:0]           arrive_word [8];
    logic                  arrive_first;
    logic                  arrive_second;

    // local copies of the reset for the wide data registers
    logic                  window_reset_n;
    logic                  row_reset_n;
    logic                  record_reset_n;

    // evaluation window, 3 rows of 10 columns evaluated in four steps, and
    // the two columns shifted out last, which the peak pick still reads
    logic [31:0]           first_row [8];
    logic [31:0]           second_row [8];
    logic                  first_row_clk;
    logic                  second_row_clk;
    logic [31:0]           window [3][12];
    logic [31:0]           window_shifted [3][2];
    logic [31:0]           window_left [3][2];
    logic [31:0]           window_middle [3][6];
    logic [31:0]           window_right [3][2];
    logic [31:0]           incoming [3][8];
    logic                  shifted_clk;
    logic                  left_clk;
    logic                  middle_clk;
    logic                  right_clk;
    logic                  eval_active;
    logic [1:0]            eval_step;
    logic [3:0]            eval_group;
    logic [5:0]            eval_pass;
    logic                  eval_clk;
    logic                  load_window;
    logic                  load_first_group;

    logic [1:0]            step_bound [4];
    logic [3:0]            bound_total;
    logic [1:0]            group_bound [4];
    logic                  bound_clk;
    logic [7:0]            found;
    logic [7:0]            point_sat;
    logic                  found_active;
    logic [7:0]            found_peak;
    logic [7:0]            found_enabled;
    logic [7:0]            found_sat;
    logic [1:0]            found_step;
    logic [3:0]            found_group;
    logic [5:0]            found_pass;
    logic                  found_clk;
    logic [2:0]            pick_index [2];
    logic [1:0]            pick_valid;

    logic                  held_valid [2];
    logic                  held_sat [2];
    logic [1:0]            held_radius [2];
    logic [4:0]            held_value [2];
    logic [5:0]            held_column [2];
    logic [5:0]            held_row [2];
    logic [7:0]            held_count [2][3][3];
    logic [62:0]           held_entry [2];
    logic                  held_clk;
    logic                  held_count_clk;

    // record FIFO with in-place division
    logic [62:0]             fifo [RECORD_DEPTH];
    logic [62:0]             write_data [2];
    logic                    write_first;
    logic                    write_second;
    logic [POINTER_BITS:0]   write_pointer;
    logic [POINTER_BITS:0]   write_next;
    logic [POINTER_BITS-1:0] second_next;
    logic [POINTER_BITS:0]   read_next;
    logic [RECORD_DEPTH-1:0] select_next;
    logic [RECORD_DEPTH-1:0] write_select;
    logic [RECORD_DEPTH-1:0] back_next;
    logic [RECORD_DEPTH-1:0] back_select;
    logic [POINTER_BITS:0]   divide_pointer;
    logic [POINTER_BITS:0]   divide_next;
    logic [POINTER_BITS:0]   done_pointer;
    logic [POINTER_BITS:0]   done_next;
    logic [POINTER_BITS:0]   read_pointer;
    logic [RECORD_DEPTH-1:0] read_select;
    logic [POINTER_BITS:0]   fifo_used;
    logic                    frame_disks_clk;

    // divider pipeline, one entry a cycle; stage 0 holds the start values
    // and stage s the first s quotient bits of each axis
    logic [62:0]             divide_entry;
    logic                    undivided;
    logic signed [10:0]      numerator_x;
    logic signed [10:0]      numerator_y;
    logic                    stage_valid [DIVIDE_STAGES+1];
    logic [POINTER_BITS-1:0] stage_index [DIVIDE_STAGES+1];
    logic                    stage_end [DIVIDE_STAGES+1];
    logic                    stage_negative_x [DIVIDE_STAGES+1];
    logic                    stage_negative_y [DIVIDE_STAGES+1];
    logic [12:0]             stage_remainder_x [DIVIDE_STAGES+1];
    logic [12:0]             stage_remainder_y [DIVIDE_STAGES+1];
    logic [11:0]             stage_divisor [DIVIDE_STAGES+1];
    logic [5:0]              stage_quotient_x [DIVIDE_STAGES+1];
    logic [5:0]              stage_quotient_y [DIVIDE_STAGES+1];
    logic [5:0]              back_column;
    logic [5:0]              back_row;
    logic [10:0]             coordinate_x;
    logic [10:0]             coordinate_y;

    // output stage
    logic [62:0]           head_entry;
    logic                  head_ready;
    logic                  take;
    logic [63:0]           fresh;
    logic [31:0]           record_frame;
    logic [15:0]           frame_disks;
    logic                  end_taken;
    logic                  spare_valid;
    logic [63:0]           spare_data;
    logic                  read_clk;
    logic                  frame_number_clk;
    logic                  spare_clk;
    logic                  disk_clk;
    logic                  accepted_end;
    logic [7:0]            frames_in_flight;
    logic                  count_clk;
    logic                  clear_seen;
    logic [4:0]            status_clear;
    logic [4:0]            status_set;
    logic [3:0]            end_status;
    logic [62:0]           end_entry;

    // frame-end marks of a register reset
    logic [7:0]            untaken;
    logic [7:0]            untaken_next;
    logic [7:0]            marked;
    logic                  reset_mark;
    logic                  spare_mark;
    logic                  mark_clk;
    logic                  take_end;
    logic [63:0]           placed;
    logic                  placed_new;

    // copy the reset for the wide data registers, one flop a group, to
    // split its fanout; keep stops synthesis from merging the copies. None
    // of these registers is read before a register on rst_n marks it valid,
    // so the cycle of delay has no effect.
    (* keep *)
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            window_reset_n <= 1'b0;
        end else begin
            window_reset_n <= 1'b1;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            row_reset_n <= 1'b0;
        end else begin
            row_reset_n <= 1'b1;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            record_reset_n <= 1'b0;
        end else begin
            record_reset_n <= 1'b1;
        end
    end

    // find the rows that every bank has completed; need_row is the row
    // marker that completes the rows of the current pass
    always_comb begin
        rows_ready = 1'b1;
        all_ended  = 1'b1;
        for (int b = 0; b < 8; b++) begin
            if (done_frame[b] == frame_parity) begin
                all_ended = 1'b0;
                if (done_row[7*b +: 7] < need_row) begin
                    rows_ready = 1'b0;
                end
            end
        end
    end

    // issue three reads a column group, one group every four cycles, when
    // the record FIFO can take every record the groups in flight can give
    assign fifo_used   = write_pointer - read_pointer;
    assign used        = 8'(fifo_used) + 8'(held_valid[0]) + 8'(held_valid[1]) + reserved;
    assign deciding    = issue_count == 2'd0;
    assign start_group = deciding && !cursor_done && (cursor_group != 4'd0 || rows_ready)
                      && used + 8'd8 <= 8'(RECORD_DEPTH);
    assign issuing     = start_group || issue_count == 2'd1 || issue_count == 2'd2;

    // the slot of a read is issue_count, and rows -1 and 64 are not read
    always_comb begin
        issue_row    = cursor_pass - 6'd1 + {4'd0, issue_count};
        issue_exists = cursor_group != 4'd8
                    && !(cursor_pass == 6'd0 && issue_count == 2'd0)
                    && !(cursor_pass == 6'd63 && issue_count == 2'd2);
        issue_clear  = issue_exists
                    && ((issue_count == 2'd0 && cursor_pass != 6'd0)
                     || (issue_count == 2'd1 && cursor_pass == 6'd63));
    end

    // close the frame once its last group is evaluated and every bank has
    // passed the end marker
    assign close_frame = cursor_done && reserved == 8'd0 && !held_valid[0] && all_ended
                      && used + 8'd1 <= 8'(RECORD_DEPTH);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_parity <= 1'b0;
            cursor_pass  <= '0;
            cursor_group <= '0;
            cursor_done  <= 1'b0;
            need_row     <= 7'd27;
            issue_count  <= '0;
            reserved     <= '0;
            frame_done   <= 1'b0;
            peak_valid   <= 1'b0;
            peak_clear   <= 1'b0;
            peak_address <= '0;
        end else begin
            if (start_group || !deciding) begin
                issue_count <= issue_count + 1'b1;
            end

            if (issue_count == 2'd2) begin
                if (cursor_group == 4'd8) begin
                    cursor_group <= '0;
                    cursor_pass  <= cursor_pass + 1'b1;
                    cursor_done  <= cursor_pass == 6'd63;
                    need_row     <= cursor_pass >= 6'd49 ? 7'd126 : {cursor_pass, 1'b0} + 7'd29;
                end else begin
                    cursor_group <= cursor_group + 1'b1;
                end
            end

            if (close_frame) begin
                cursor_pass  <= '0;
                cursor_group <= '0;
                cursor_done  <= 1'b0;
                need_row     <= 7'd27;
                frame_parity <= !frame_parity;
            end
            frame_done <= close_frame;

            reserved <= reserved + (start_group ? 8'd8 : 8'd0)
                      - (eval_active && eval_step == 2'd1 ? 8'd8 - 8'(bound_total) : 8'd0)
                      - (found_active ? 8'(group_bound[found_step]) : 8'd0);

            peak_valid   <= issuing && issue_exists;
            peak_clear   <= issuing && issue_clear;
            peak_address <= {issue_row[4:0], cursor_group[2:0]};
        end
    end

    // carry each slot's tag until its data leaves the bank pipeline; the
    // first stage loads in every cycle, because issuing waits on the credit
    // sum and the row markers
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int t = 0; t < TAG_STAGES; t++) begin
                tag_valid[t] <= 1'b0;
            end
            issued_tag <= '0;
        end else begin
            tag_valid[0] <= issuing;
            for (int t = 1; t < TAG_STAGES; t++) begin
                tag_valid[t] <= tag_valid[t-1];
            end
            issued_tag <= {issue_count, !issue_exists, issue_clear, cursor_group, cursor_pass};
        end
    end

    assign tag_word[0] = issued_tag;

    for (genvar t = 1; t < TAG_STAGES; t++) begin : g_tag
        logic                stage_clk;
        logic [TAG_BITS-1:0] stored;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (tag_valid[t-1] | ~rst_n),
            .test_enable (test_enable),
            .gated_clk   (stage_clk)
        );

        always_ff @(posedge stage_clk) begin
            if (!rst_n) begin
                stored <= '0;
            end else begin
                stored <= tag_word[t-1];
            end
        end

        assign tag_word[t] = stored;
    end

    for (genvar t = 0; t < TAG_STAGES; t++) begin : g_tag_fields
        assign tag_slot[t]  = tag_word[t][13:12];
        assign tag_zero[t]  = tag_word[t][11];
        assign tag_clear[t] = tag_word[t][10];
        assign tag_group[t] = tag_word[t][9:6];
        assign tag_pass[t]  = tag_word[t][5:0];
    end

    // take the read data while the last tag stage lines up with the
    // bank's stage 4 register
    assign arrive_valid = tag_valid[TAG_STAGES-1];
    assign arrive_slot  = tag_slot[TAG_STAGES-1];
    assign arrive_group = tag_group[TAG_STAGES-1];
    assign arrive_pass  = tag_pass[TAG_STAGES-1];
    assign arrive_row   = arrive_pass - 6'd1 + {4'd0, arrive_slot};

    // decode the arriving slot a stage early, so that the row and window
    // gates take their enables straight from flops
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            arrive_first     <= 1'b0;
            arrive_second    <= 1'b0;
            load_window      <= 1'b0;
            load_first_group <= 1'b0;
        end else begin
            arrive_first     <= tag_valid[TAG_STAGES-2] && tag_slot[TAG_STAGES-2] == 2'd0;
            arrive_second    <= tag_valid[TAG_STAGES-2] && tag_slot[TAG_STAGES-2] == 2'd1;
            load_window      <= tag_valid[TAG_STAGES-2] && tag_slot[TAG_STAGES-2] == 2'd2;
            load_first_group <= tag_valid[TAG_STAGES-2] && tag_slot[TAG_STAGES-2] == 2'd2
                             && tag_group[TAG_STAGES-2] == 4'd0;
        end
    end

    // put the eight bank words of a row back in column order
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            logic [2:0] bank;
            bank           = 3'(i) ^ {arrive_row[1:0], 1'b0};
            arrive_word[i] = tag_zero[TAG_STAGES-1] ? 32'd0 : read_data[32*bank +: 32];
        end
    end

    // hand a ring row back once its last clear has been written
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            release_valid <= 1'b0;
            release_row   <= '0;
        end else begin
            release_valid <= arrive_valid && tag_clear[TAG_STAGES-1] && arrive_group == 4'd7;
            release_row   <= arrive_row[4:0];
        end
    end

    // collect the first two rows of a group
    clock_gate u_first_row_gate (
        .clk         (clk),
        .enable      (arrive_first | ~row_reset_n),
        .test_enable (test_enable),
        .gated_clk   (first_row_clk)
    );

    always_ff @(posedge first_row_clk) begin
        if (!row_reset_n) begin
            for (int i = 0; i < 8; i++) begin
                first_row[i] <= '0;
            end
        end else begin
            for (int i = 0; i < 8; i++) begin
                first_row[i] <= arrive_word[i];
            end
        end
    end

    clock_gate u_second_row_gate (
        .clk         (clk),
        .enable      (arrive_second | ~row_reset_n),
        .test_enable (test_enable),
        .gated_clk   (second_row_clk)
    );

    always_ff @(posedge second_row_clk) begin
        if (!row_reset_n) begin
            for (int i = 0; i < 8; i++) begin
                second_row[i] <= '0;
            end
        end else begin
            for (int i = 0; i < 8; i++) begin
                second_row[i] <= arrive_word[i];
            end
        end
    end

    // shift the window two columns a step and load a group; the columns
    // fall into four gates by the steps that move them
    always_comb begin
        for (int r = 0; r < 3; r++) begin
            for (int c = 0; c < 2; c++) begin
                window[r][c]      = window_shifted[r][c];
                window[r][c + 2]  = window_left[r][c];
                window[r][c + 10] = window_right[r][c];
            end
            for (int c = 0; c < 6; c++) begin
                window[r][c + 4] = window_middle[r][c];
            end
        end
        for (int c = 0; c < 8; c++) begin
            incoming[0][c] = first_row[c];
            incoming[1][c] = second_row[c];
            incoming[2][c] = arrive_word[c];
        end
    end

    // columns 0 and 1 only shift
    clock_gate u_shifted_gate (
        .clk         (clk),
        .enable      (eval_active | ~window_reset_n),
        .test_enable (test_enable),
        .gated_clk   (shifted_clk)
    );

    always_ff @(posedge shifted_clk) begin
        if (!window_reset_n) begin
            for (int r = 0; r < 3; r++) begin
                for (int c = 0; c < 2; c++) begin
                    window_shifted[r][c] <= '0;
                end
            end
        end else begin
            for (int r = 0; r < 3; r++) begin
                for (int c = 0; c < 2; c++) begin
                    window_shifted[r][c] <= window_left[r][c];
                end
            end
        end
    end

    // columns 2 and 3 shift, and clear when a pass loads its first group
    clock_gate u_left_gate (
        .clk         (clk),
        .enable      (eval_active | load_first_group | ~window_reset_n),
        .test_enable (test_enable),
        .gated_clk   (left_clk)
    );

    always_ff @(posedge left_clk) begin
        if (!window_reset_n) begin
            for (int r = 0; r < 3; r++) begin
                for (int c = 0; c < 2; c++) begin
                    window_left[r][c] <= '0;
                end
            end
        end else begin
            for (int r = 0; r < 3; r++) begin
                for (int c = 0; c < 2; c++) begin
                    window_left[r][c] <= load_first_group ? 32'd0 : window_middle[r][c];
                end
            end
        end
    end

    // columns 4 to 9 shift or load
    clock_gate u_middle_gate (
        .clk         (clk),
        .enable      (eval_active | load_window | ~window_reset_n),
        .test_enable (test_enable),
        .gated_clk   (middle_clk)
    );

    always_ff @(posedge middle_clk) begin
        if (!window_reset_n) begin
            for (int r = 0; r < 3; r++) begin
                for (int c = 0; c < 6; c++) begin
                    window_middle[r][c] <= '0;
                end
            end
        end else begin
            for (int r = 0; r < 3; r++) begin
                for (int c = 0; c < 6; c++) begin
                    window_middle[r][c] <= load_window ? incoming[r][c] : window[r][c + 6];
                end
            end
        end
    end

    // columns 10 and 11 only load
    clock_gate u_right_gate (
        .clk         (clk),
        .enable      (load_window | ~window_reset_n),
        .test_enable (test_enable),
        .gated_clk   (right_clk)
    );

    always_ff @(posedge right_clk) begin
        if (!window_reset_n) begin
            for (int r = 0; r < 3; r++) begin
                for (int c = 0; c < 2; c++) begin
                    window_right[r][c] <= '0;
                end
            end
        end else begin
            for (int r = 0; r < 3; r++) begin
                for (int c = 0; c < 2; c++) begin
                    window_right[r][c] <= incoming[r][c + 6];
                end
            end
        end
    end

    // step through the four evaluations of a group
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            eval_active <= 1'b0;
            eval_step   <= '0;
        end else begin
            if (eval_active) begin
                eval_step   <= eval_step + 1'b1;
                eval_active <= eval_step != 2'd3;
            end

            if (load_window) begin
                eval_active <= 1'b1;
                eval_step   <= '0;
            end
        end
    end

    // Bound the records of each step once the group is loaded, and hand
    // back the rest of the group's credit in the next cycle. A peak needs a
    // count of at least MIN_VOTES at an enabled radius, and a step keeps at
    // most two, so most groups give all eight back three cycles early.
    always_comb begin
        for (int step = 0; step < 4; step++) begin
            logic [3:0] candidates;
            candidates = '0;
            for (int i = 0; i < 2; i++) begin
                for (int k = 0; k < 4; k++) begin
                    logic [7:0] value;
                    value = window[1][3 + 2*step + i][8*k +: 8];
                    candidates = candidates + {3'd0, value != 8'd0 && value >= min_votes && radii[8*k + 7]};
                end
            end
            step_bound[step] = candidates >= 4'd2 ? 2'd2 : candidates[1:0];
        end
    end

    assign bound_total = {2'd0, group_bound[0]} + {2'd0, group_bound[1]} + {2'd0, group_bound[2]}
                       + {2'd0, group_bound[3]};

    // keep the step bounds until the steps' peaks are held
    clock_gate u_bound_gate (
        .clk         (clk),
        .enable      ((eval_active & eval_step == 2'd0) | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (bound_clk)
    );

    always_ff @(posedge bound_clk) begin
        if (!rst_n) begin
            for (int step = 0; step < 4; step++) begin
                group_bound[step] <= '0;
            end
        end else begin
            for (int step = 0; step < 4; step++) begin
                group_bound[step] <= step_bound[step];
            end
        end
    end

    // take the group and pass of a loaded group
    clock_gate u_eval_gate (
        .clk         (clk),
        .enable      (load_window | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (eval_clk)
    );

    always_ff @(posedge eval_clk) begin
        if (!rst_n) begin
            eval_group <= '0;
            eval_pass  <= '0;
        end else begin
            eval_group <= arrive_group;
            eval_pass  <= arrive_pass;
        end
    end

    // test the two center columns against the 3 x 3 x 3 window
    always_comb begin
        for (int i = 0; i < 2; i++) begin
            for (int k = 0; k < 4; k++) begin
                logic [7:0]        value;
                logic [7:0]        neighbor;
                logic [26:0]       order_ok;
                logic [26:0]       full;
                logic signed [8:0] column;
                logic              in_grid;
                value    = window[1][i+3][8*k +: 8];
                order_ok = '1;
                full     = '0;
                for (int r = 0; r < 3; r++) begin
                    for (int dc = -1; dc <= 1; dc++) begin
                        for (int dk = -1; dk <= 1; dk++) begin
                            if (k + dk >= 0 && k + dk <= 3) begin
                                neighbor = window[r][i+3+dc][8*(k+dk) +: 8];
                                full[9*r + 3*(dc+1) + dk + 1] = neighbor == 8'hFF;
                                if (r < 1 || (r == 1 && (dc < 0 || (dc == 0 && dk < 0)))) begin
                                    order_ok[9*r + 3*(dc+1) + dk + 1] = value >= neighbor;
                                end else if (r > 1 || dc > 0 || dk > 0) begin
                                    order_ok[9*r + 3*(dc+1) + dk + 1] = value > neighbor;
                                end
                            end
                        end
                    end
                end
                column = $signed({2'b00, eval_group, 3'd0}) + $signed({6'd0, eval_step, 1'b0})
                       + 9'(i) - 9'sd1;
                in_grid = column >= 9'sd0 && column <= 9'sd63;
                found[4*i + k]     = in_grid && value != 8'd0 && value >= min_votes && &order_ok;
                point_sat[4*i + k] = |full;
            end
        end
    end

    // register the peak tests; the window has shifted by one step when
    // the counts are picked, so they come from two columns further left.
    // The gate stays open for one cycle after the evaluations, which
    // clears the peaks.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            found_active <= 1'b0;
        end else begin
            found_active <= eval_active;
        end
    end

    clock_gate u_found_gate (
        .clk         (clk),
        .enable      (eval_active | found_active | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (found_clk)
    );

    always_ff @(posedge found_clk) begin
        if (!rst_n) begin
            found_peak  <= '0;
            found_sat   <= '0;
            found_step  <= '0;
            found_group <= '0;
            found_pass  <= '0;
        end else begin
            found_peak  <= eval_active ? found : 8'd0;
            found_sat   <= point_sat;
            found_step  <= eval_step;
            found_group <= eval_group;
            found_pass  <= eval_pass;
        end
    end

    // Drop the peaks of a disabled radius. The peak test reads the counts
    // as stored, and a register reset clears every enable between frames
    // or in one, so this stops the frame's peaks from the reset on.
    assign found_enabled = found_peak & {2{radii[31], radii[23], radii[15], radii[7]}};

    // keep the first two peaks in column and radius order with their 3 x 3
    // counts; the step cannot hold more, because no two neighbors are both
    // peaks
    always_comb begin
        pick_valid    = '0;
        pick_index[0] = '0;
        pick_index[1] = '0;
        for (int p = 0; p < 8; p++) begin
            if (found_enabled[p] && pick_valid[0] && !pick_valid[1]) begin
                pick_index[1] = 3'(p);
                pick_valid[1] = 1'b1;
            end
            if (found_enabled[p] && !pick_valid[0]) begin
                pick_index[0] = 3'(p);
                pick_valid[0] = 1'b1;
            end
        end
    end

    // load the held peaks in every step of a group; only the valid ones
    // are written into the FIFO
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int j = 0; j < 2; j++) begin
                held_valid[j] <= 1'b0;
            end
        end else begin
            for (int j = 0; j < 2; j++) begin
                held_valid[j] <= pick_valid[j];
            end
        end
    end

    clock_gate u_held_gate (
        .clk         (clk),
        .enable      (found_active | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        if (!rst_n) begin
            for (int j = 0; j < 2; j++) begin
                held_sat[j]    <= 1'b0;
                held_radius[j] <= '0;
                held_value[j]  <= '0;
                held_column[j] <= '0;
                held_row[j]    <= '0;
            end
        end else begin
            for (int j = 0; j < 2; j++) begin
                held_sat[j]    <= found_sat[pick_index[j]];
                held_radius[j] <= pick_index[j][1:0];
                held_value[j]  <= radii[8*pick_index[j][1:0] +: 5];
                held_column[j] <= {found_group[2:0], 3'd0} + {3'd0, found_step, 1'b0}
                                + {5'd0, pick_index[j][2]} - 6'd1;
                held_row[j]    <= found_pass;
            end
        end
    end

    clock_gate u_held_count_gate (
        .clk         (clk),
        .enable      (found_active | ~row_reset_n),
        .test_enable (test_enable),
        .gated_clk   (held_count_clk)
    );

    always_ff @(posedge held_count_clk) begin
        if (!row_reset_n) begin
            for (int j = 0; j < 2; j++) begin
                for (int r = 0; r < 3; r++) begin
                    for (int c = 0; c < 3; c++) begin
                        held_count[j][r][c] <= '0;
                    end
                end
            end
        end else begin
            for (int j = 0; j < 2; j++) begin
                for (int r = 0; r < 3; r++) begin
                    for (int c = 0; c < 3; c++) begin
                        held_count[j][r][c] <= window[r][c + int'(pick_index[j][2])][8*pick_index[j][1:0] +: 8];
                    end
                end
            end
        end
    end

    // form the centroid sums of the held peaks
    always_comb begin
        for (int j = 0; j < 2; j++) begin
            logic [11:0]        sum;
            logic signed [10:0] sum_x;
            logic signed [10:0] sum_y;
            sum   = '0;
            sum_x = '0;
            sum_y = '0;
            for (int r = 0; r < 3; r++) begin
                for (int c = 0; c < 3; c++) begin
                    sum = sum + {4'd0, held_count[j][r][c]};
                end
                sum_x = sum_x + $signed({3'd0, held_count[j][r][2]}) - $signed({3'd0, held_count[j][r][0]});
                sum_y = sum_y + $signed({3'd0, held_count[j][2][r]}) - $signed({3'd0, held_count[j][0][r]});
            end
            held_entry[j] = {held_value[j], 1'b0, held_sat[j], held_radius[j], held_count[j][1][1], sum,
                             held_column[j], sum_x, held_row[j], sum_y};
        end
    end

    assign end_status = {done_status[2], |done_saturated, done_status[1:0]};

    always_comb begin
        end_entry              = '0;
        end_entry[F_END]       = 1'b1;
        end_entry[F_COUNT +: 4] = end_status;
        end_entry[F_Y +: 16]    = frame_disks;
    end

    // write the held records and the frame-end record; the two held
    // records land in neighboring entries, so each parity of entry takes
    // one of them
    assign write_first  = held_valid[0] || close_frame;
    assign write_second = held_valid[1];
    assign write_next   = write_pointer + write_first + write_second;
    assign second_next  = write_next[POINTER_BITS-1:0] + 1'b1;
    assign read_next    = read_pointer + take;

    always_comb begin
        for (int p = 0; p < 2; p++) begin
            write_data[p] = held_valid[0] ? held_entry[1'(p) ^ write_pointer[0]] : end_entry;
        end
    end

    // Select the entries a cycle ahead, beside the held stage, so that each
    // gate opens in the cycle its held record is valid. A close cannot be
    // foreseen, so once the last group has issued, the entry at the write
    // pointer takes the end record in every cycle without a held record, and
    // only the close moves the pointer past it. That entry is free, because
    // the last group started with at most RECORD_DEPTH - 8 records held or
    // still to come, and it adds at most two, from column 63. The divider
    // writes back from its last stage, so its selects are formed a stage
    // earlier.
    always_comb begin
        for (int e = 0; e < RECORD_DEPTH; e++) begin
            select_next[e] = ((pick_valid[0] || cursor_done) && write_next[POINTER_BITS-1:0] == POINTER_BITS'(e))
                          || (pick_valid[1] && second_next == POINTER_BITS'(e));
            back_next[e]   = stage_valid[DIVIDE_STAGES-1] && !stage_end[DIVIDE_STAGES-1]
                          && stage_index[DIVIDE_STAGES-1] == POINTER_BITS'(e);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            write_select  <= '0;
            back_select   <= '0;
        end else begin
            write_pointer <= write_next;
            write_select  <= select_next;
            back_select   <= back_next;
        end
    end

    // count the records of the frame
    clock_gate u_frame_disks_gate (
        .clk         (clk),
        .enable      (held_valid[0] | cursor_done | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (frame_disks_clk)
    );

    always_ff @(posedge frame_disks_clk) begin
        if (!rst_n) begin
            frame_disks <= '0;
        end else if (close_frame) begin
            frame_disks <= '0;
        end else begin
            frame_disks <= frame_disks + {15'd0, held_valid[0]} + {15'd0, held_valid[1]};
        end
    end

    // gate each entry in two parts: the fields that only a record write
    // loads, and the coordinates, which the divider also writes
    for (genvar e = 0; e < RECORD_DEPTH; e++) begin : g_entry
        logic        record_clk;
        logic        coordinate_clk;
        logic [34:0] upper;
        logic [5:0]  row;
        logic [10:0] x;
        logic [10:0] y;

        clock_gate u_record_gate (
            .clk         (clk),
            .enable      (write_select[e] | ~record_reset_n),
            .test_enable (test_enable),
            .gated_clk   (record_clk)
        );

        clock_gate u_coordinate_gate (
            .clk         (clk),
            .enable      (write_select[e] | back_select[e] | ~record_reset_n),
            .test_enable (test_enable),
            .gated_clk   (coordinate_clk)
        );

        always_ff @(posedge record_clk) begin
            if (!record_reset_n) begin
                upper <= '0;
                row   <= '0;
            end else begin
                upper <= write_data[e % 2][62:F_COL];
                row   <= write_data[e % 2][F_ROW +: 6];
            end
        end

        always_ff @(posedge coordinate_clk) begin
            if (!record_reset_n) begin
                x <= '0;
                y <= '0;
            end else if (back_select[e]) begin
                x <= coordinate_x;
                y <= coordinate_y;
            end else begin
                x <= write_data[e % 2][F_X +: 11];
                y <= write_data[e % 2][F_Y +: 11];
            end
        end

        assign fifo[e] = {upper, x, row, y};
    end

    // feed the oldest undivided entry into the divider in every cycle;
    // undivided is the pointer compare formed a cycle ahead, so that the
    // entry has been written when it is read
    assign divide_entry = fifo[divide_pointer[POINTER_BITS-1:0]];
    assign numerator_x  = $signed(divide_entry[F_X +: 11]);
    assign numerator_y  = $signed(divide_entry[F_Y +: 11]);
    assign divide_next  = divide_pointer + undivided;
    assign done_next    = done_pointer + stage_valid[DIVIDE_STAGES];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            divide_pointer <= '0;
            done_pointer   <= '0;
            undivided      <= 1'b0;
            for (int s = 0; s <= DIVIDE_STAGES; s++) begin
                stage_valid[s] <= 1'b0;
            end
        end else begin
            divide_pointer <= divide_next;
            done_pointer   <= done_next;
            undivided      <= divide_next != write_next;
            stage_valid[0] <= undivided;
            for (int s = 1; s <= DIVIDE_STAGES; s++) begin
                stage_valid[s] <= stage_valid[s-1];
            end
        end
    end

    // load the start values: the sign and magnitude of each centroid sum,
    // and the window sum as the divisor
    logic                    start_clk;
    logic [POINTER_BITS-1:0] start_index;
    logic                    start_end;
    logic                    start_negative_x;
    logic                    start_negative_y;
    logic [12:0]             start_remainder_x;
    logic [12:0]             start_remainder_y;
    logic [11:0]             start_divisor;

    clock_gate u_start_gate (
        .clk         (clk),
        .enable      (undivided | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk) begin
        if (!rst_n) begin
            start_index       <= '0;
            start_end         <= 1'b0;
            start_negative_x  <= 1'b0;
            start_negative_y  <= 1'b0;
            start_remainder_x <= '0;
            start_remainder_y <= '0;
            start_divisor     <= '0;
        end else begin
            start_index       <= divide_pointer[POINTER_BITS-1:0];
            start_end         <= divide_entry[F_END];
            start_negative_x  <= numerator_x < 0;
            start_negative_y  <= numerator_y < 0;
            start_remainder_x <= {2'b00, numerator_x < 0 ? 11'(-numerator_x) : 11'(numerator_x)};
            start_remainder_y <= {2'b00, numerator_y < 0 ? 11'(-numerator_y) : 11'(numerator_y)};
            start_divisor     <= divide_entry[F_SUM +: 12];
        end
    end

    assign stage_index[0]       = start_index;
    assign stage_end[0]         = start_end;
    assign stage_negative_x[0]  = start_negative_x;
    assign stage_negative_y[0]  = start_negative_y;
    assign stage_remainder_x[0] = start_remainder_x;
    assign stage_remainder_y[0] = start_remainder_y;
    assign stage_divisor[0]     = start_divisor;
    assign stage_quotient_x[0]  = '0;
    assign stage_quotient_y[0]  = '0;

    // restore-divide one quotient bit of each axis a stage
    for (genvar s = 1; s <= DIVIDE_STAGES; s++) begin : g_divide
        logic                    step_clk;
        logic [13:0]             trial_x;
        logic [13:0]             trial_y;
        logic [POINTER_BITS-1:0] index;
        logic                    is_end;
        logic                    negative_x;
        logic                    negative_y;
        logic [12:0]             remainder_x;
        logic [12:0]             remainder_y;
        logic [11:0]             divisor;
        logic [5:0]              quotient_x;
        logic [5:0]              quotient_y;

        assign trial_x = {1'b0, stage_remainder_x[s-1]} - {2'b00, stage_divisor[s-1]};
        assign trial_y = {1'b0, stage_remainder_y[s-1]} - {2'b00, stage_divisor[s-1]};

        clock_gate u_step_gate (
            .clk         (clk),
            .enable      (stage_valid[s-1] | ~rst_n),
            .test_enable (test_enable),
            .gated_clk   (step_clk)
        );

        always_ff @(posedge step_clk) begin
            if (!rst_n) begin
                index       <= '0;
                is_end      <= 1'b0;
                negative_x  <= 1'b0;
                negative_y  <= 1'b0;
                remainder_x <= '0;
                remainder_y <= '0;
                divisor     <= '0;
                quotient_x  <= '0;
                quotient_y  <= '0;
            end else begin
                index       <= stage_index[s-1];
                is_end      <= stage_end[s-1];
                negative_x  <= stage_negative_x[s-1];
                negative_y  <= stage_negative_y[s-1];
                remainder_x <= (trial_x[13] ? stage_remainder_x[s-1] : trial_x[12:0]) << 1;
                remainder_y <= (trial_y[13] ? stage_remainder_y[s-1] : trial_y[12:0]) << 1;
                divisor     <= stage_divisor[s-1];
                quotient_x  <= {stage_quotient_x[s-1][4:0], !trial_x[13]};
                quotient_y  <= {stage_quotient_y[s-1][4:0], !trial_y[13]};
            end
        end

        assign stage_index[s]       = index;
        assign stage_end[s]         = is_end;
        assign stage_negative_x[s]  = negative_x;
        assign stage_negative_y[s]  = negative_y;
        assign stage_remainder_x[s] = remainder_x;
        assign stage_remainder_y[s] = remainder_y;
        assign stage_divisor[s]     = divisor;
        assign stage_quotient_x[s]  = quotient_x;
        assign stage_quotient_y[s]  = quotient_y;
    end

    // form the coordinates from the grid point of the selected entry
    always_comb begin
        back_column = '0;
        back_row    = '0;
        for (int e = 0; e < RECORD_DEPTH; e++) begin
            back_column = back_column | ({6{back_select[e]}} & fifo[e][F_COL +: 6]);
            back_row    = back_row | ({6{back_select[e]}} & fifo[e][F_ROW +: 6]);
        end
        if (stage_negative_x[DIVIDE_STAGES]) begin
            coordinate_x = {back_column, 5'd8} - {5'd0, stage_quotient_x[DIVIDE_STAGES]};
        end else begin
            coordinate_x = {back_column, 5'd8} + {5'd0, stage_quotient_x[DIVIDE_STAGES]};
        end
        if (stage_negative_y[DIVIDE_STAGES]) begin
            coordinate_y = {back_row, 5'd8} - {5'd0, stage_quotient_y[DIVIDE_STAGES]};
        end else begin
            coordinate_y = {back_row, 5'd8} + {5'd0, stage_quotient_y[DIVIDE_STAGES]};
        end
    end

    // read the head through a one-hot copy of the read pointer, which
    // keeps the select fanout low on the way to the record port
    always_comb begin
        head_entry = '0;
        for (int e = 0; e < RECORD_DEPTH; e++) begin
            head_entry = head_entry | ({63{read_select[e]}} & fifo[e]);
        end
    end

    // format the head record with its frame number; the frame number steps
    // in the cycle after an end record leaves, and no record is taken in
    // that cycle
    assign take = head_ready && !spare_valid && !end_taken;

    always_comb begin
        if (head_entry[F_END]) begin
            fresh = {2'b10, 6'd0, head_entry[F_COUNT + 3] | reset_mark, head_entry[F_COUNT +: 3], 4'd0,
                     head_entry[F_Y +: 16], record_frame};
        end else begin
            fresh = {2'b01, head_entry[F_SAT], head_entry[F_K +: 2], head_entry[F_VALUE +: 5],
                     head_entry[F_X +: 11], head_entry[F_Y +: 11], head_entry[F_COUNT +: 8],
                     head_entry[F_SUM +: 12], record_frame[11:0]};
        end
    end

    // Mark the end records of the frames that a register reset meets, up to
    // the edge that places them on the port. While the reset acts, marked
    // takes the number of processed frames whose end record is still in the
    // FIFO, and each end record taken while marked is non-zero carries
    // SETTINGS_RESET. An end record parked in the spare takes a reset that
    // comes while it waits.
    assign take_end     = take && head_entry[F_END];
    assign untaken_next = untaken + {7'd0, frame_start} - {7'd0, take_end};
    assign reset_mark   = settings_reset || marked != 8'd0;

    clock_gate u_mark_gate (
        .clk         (clk),
        .enable      (frame_start | take | settings_reset | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (mark_clk)
    );

    always_ff @(posedge mark_clk) begin
        if (!rst_n) begin
            untaken <= '0;
            marked  <= '0;
        end else begin
            untaken <= untaken_next;
            if (settings_reset) begin
                marked <= untaken_next;
            end else if (take_end && marked != 8'd0) begin
                marked <= marked - 8'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            spare_mark <= 1'b0;
        end else begin
            spare_mark <= !take && (spare_mark || settings_reset);
        end
    end

    always_comb begin
        placed     = spare_data;
        placed[55] = spare_data[55] | (spare_data[63] & (spare_mark | settings_reset));
    end

    // step the read pointer on a take
    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (take | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        if (!rst_n) begin
            read_pointer <= '0;
            read_select  <= RECORD_DEPTH'(1);
        end else begin
            read_pointer <= read_pointer + 1'b1;
            read_select  <= {read_select[RECORD_DEPTH-2:0], read_select[RECORD_DEPTH-1]};
        end
    end

    // step the frame number after an end record
    clock_gate u_frame_number_gate (
        .clk         (clk),
        .enable      (end_taken | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (frame_number_clk)
    );

    always_ff @(posedge frame_number_clk) begin
        if (!rst_n) begin
            record_frame <= '0;
        end else begin
            record_frame <= record_frame + 1'b1;
        end
    end

    // drive the record port from registers; disk_ready only selects
    // between the held and the next value. head_ready is the pointer
    // compare a cycle ahead, so that the take gates open from flops.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head_ready   <= 1'b0;
            end_taken    <= 1'b0;
            disk_valid   <= 1'b0;
            spare_valid  <= 1'b0;
        end else begin
            head_ready   <= read_next != done_next;
            end_taken    <= take && head_entry[F_END];
            if (disk_ready) begin
                disk_valid  <= spare_valid || take;
                spare_valid <= 1'b0;
            end else begin
                disk_valid  <= disk_valid || take;
                spare_valid <= spare_valid || (take && disk_valid);
            end
        end
    end

    // park a taken record
    clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (take | ~record_reset_n),
        .test_enable (test_enable),
        .gated_clk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
        if (!record_reset_n) begin
            spare_data <= '0;
        end else begin
            spare_data <= fresh;
        end
    end

    // open disk_data in every cycle that can fill it, from the head or the
    // spare; a waiting record still holds through the disk_ready select
    clock_gate u_disk_gate (
        .clk         (clk),
        .enable      (head_ready | spare_valid | ~record_reset_n),
        .test_enable (test_enable),
        .gated_clk   (disk_clk)
    );

    always_ff @(posedge disk_clk) begin
        if (!record_reset_n) begin
            disk_data <= '0;
        end else if (disk_ready) begin
            disk_data <= spare_valid ? placed : fresh;
        end else begin
            disk_data <= disk_valid ? disk_data : fresh;
        end
    end

    // count accepted frames and frames in flight; the frame count steps in
    // two halves to keep its carry chain short
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            placed_new   <= 1'b0;
            accepted_end <= 1'b0;
            core_idle    <= 1'b0;
        end else begin
            placed_new   <= disk_ready ? spare_valid || take : !disk_valid && take;
            accepted_end <= disk_valid && disk_ready && disk_data[63];
            core_idle    <= !sweep && frames_in_flight == 8'd0 && !frame_start;
        end
    end

    // step the counts on a frame start or an accepted end record
    clock_gate u_count_gate (
        .clk         (clk),
        .enable      (accepted_end | frame_start | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
        if (!rst_n) begin
            frame_count      <= '0;
            frames_in_flight <= '0;
        end else begin
            frame_count[15:0]  <= frame_count[15:0] + {15'd0, accepted_end};
            frame_count[31:16] <= frame_count[31:16] + {15'd0, accepted_end && &frame_count[15:0]};
            frames_in_flight   <= frames_in_flight + {7'd0, frame_start} - {7'd0, accepted_end};
        end
    end

    // keep sticky status; a new fault wins over a clear in the same cycle.
    // SETTINGS_RESET is set once its end record is on the port, because a
    // reset can still mark a formed end record.
    assign status_clear = clear_seen != status_clear_toggle ? status_clear_mask : 5'd0;
    assign status_set   = {placed_new && disk_data[63] && disk_data[55],
                           close_frame && end_status[2],
                           close_frame && end_status[1],
                           long_frame,
                           close_frame && end_status[0]};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            clear_seen  <= 1'b0;
            core_status <= '0;
        end else begin
            clear_seen  <= status_clear_toggle;
            core_status <= (core_status & ~status_clear) | status_set;
        end
    end

endmodule
