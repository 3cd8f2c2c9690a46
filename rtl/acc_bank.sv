// Accumulator bank

module acc_bank #(
    parameter int QUEUE_DEPTH = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic [1:0]  push_valid,
    input  logic [41:0] push_entry,
    output logic        pop,

    input  logic        peak_valid,
    input  logic        peak_clear,
    input  logic [7:0]  peak_address,
    output logic [31:0] read_data,

    output logic [6:0]  done_row,
    output logic        done_frame,
    output logic [2:0]  done_status,
    output logic        done_saturated,
    output logic        sweep
);

    localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

    localparam logic [1:0] KIND_VOTE   = 2'd0;
    localparam logic [1:0] KIND_MARKER = 2'd1;
    localparam logic [1:0] KIND_READ   = 2'd2;
    localparam logic [1:0] KIND_CLEAR  = 2'd3;

    // queue entry: bit 20 marks a row or end marker, bits 19:0 carry
    // {address, four 3-bit increments} or {end, status, row} in bits 10:0
    logic [20:0]           queue_entry [QUEUE_DEPTH];
    logic [POINTER_BITS:0] write_pointer;
    logic [POINTER_BITS:0] read_pointer;
    logic [POINTER_BITS:0] second_pointer;
    logic [POINTER_BITS:0] write_next;
    logic [POINTER_BITS:0] read_next;
    logic                  queue_empty;
    logic                  take_queue;
    logic [20:0]           queue_head;
    logic                  queue_clk;

    logic                  s1_valid;
    logic [1:0]            s1_kind;
    logic [19:0]           s1_field;
    logic                  stage1_clk;

    logic                  s2_valid;
    logic [1:0]            s2_kind;
    logic [19:0]           s2_field;
    logic                  stage2_clk;

    logic [31:0]           stored_word;

    logic                  s3_valid;
    logic [1:0]            s3_kind;
    logic [19:0]           s3_field;
    logic                  s3_from_s4;
    logic                  s3_from_h1;
    logic                  s3_from_h2;
    logic                  s3_from_macro;
    logic                  stage3_clk;

    logic                  s4_writes;
    logic                  s4_retires;
    logic [1:0]            s4_kind;
    logic [7:0]            s4_address;
    logic [31:0]           s4_data;
    logic [10:0]           s4_marker;
    logic                  s4_lost;
    logic                  stage4_clk;

    logic                  h1_valid;
    logic [7:0]            h1_address;
    logic [31:0]           h1_data;
    logic [31:0]           h2_data;
    logic                  h1_clk;
    logic                  h2_clk;

    logic                  data_reset_n;
    logic [7:0]            sweep_address;
    logic                  sweep_clk;
    logic                  saturated_pending;
    logic                  done_clk;

    logic                  s2_hits_s3;
    logic                  s2_hits_s4;
    logic                  s2_hits_h1;
    logic                  s3_writes;

    logic [31:0]           base_word;
    logic [31:0]           sum_word;
    logic [3:0]            lost_count;
    logic [31:0]           s3_result;

    logic                  write_enable;
    logic [31:0]           write_word;
    logic                  read_enable;
    logic [31:0]           read_data_macro;

    // copy the reset for the data registers to split its fanout; keep
    // stops synthesis from merging the copies of all banks. No data
    // register is read before a register on rst_n marks it valid, and the
    // sweep writes the reset value, so the cycle of delay has no effect.
    (* keep *)
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            data_reset_n <= 1'b0;
        end else begin
            data_reset_n <= 1'b1;
        end
    end

    // queue pointers and head
    assign second_pointer = write_pointer + 1'b1;
    assign write_next     = write_pointer + push_valid[0] + push_valid[1];
    assign read_next      = read_pointer + take_queue;
    assign queue_head     = queue_entry[read_pointer[POINTER_BITS-1:0]];
    assign take_queue     = !peak_valid && !queue_empty && !sweep;

    // write up to two entries, drain one
    clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (push_valid[0] | push_valid[1] | ~rst_n | ~data_reset_n),
        .test_enable (test_enable),
        .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
        if (!data_reset_n) begin
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                queue_entry[i] <= '0;
            end
        end else begin
            if (push_valid[0]) begin
                queue_entry[write_pointer[POINTER_BITS-1:0]] <= push_entry[20:0];
            end
            if (push_valid[1]) begin
                queue_entry[second_pointer[POINTER_BITS-1:0]] <= push_entry[41:21];
            end
        end
    end

    always_ff @(posedge queue_clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
        end else begin
            write_pointer <= write_next;
        end
    end

    // Register the empty flag from the next pointers, so that the issue
    // gate's enable and take_queue start at a flop instead of a compare.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pointer <= '0;
            queue_empty  <= 1'b1;
            pop          <= 1'b0;
        end else begin
            read_pointer <= read_next;
            queue_empty  <= write_next == read_next;
            pop          <= take_queue;
        end
    end

    // stage 1: issue the read, peak operations first
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= peak_valid || take_queue;
        end
    end

    // Open the issue gate whenever the queue holds an entry, also during
    // the sweep, which leaves the enable one gate deep.
    clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (peak_valid | ~queue_empty | ~rst_n | ~data_reset_n),
        .test_enable (test_enable),
        .gated_clk   (stage1_clk)
    );

    always_ff @(posedge stage1_clk) begin
        if (!rst_n) begin
            s1_kind <= KIND_VOTE;
        end else if (peak_valid) begin
            s1_kind <= peak_clear ? KIND_CLEAR : KIND_READ;
        end else begin
            s1_kind <= queue_head[20] ? KIND_MARKER : KIND_VOTE;
        end
    end

    always_ff @(posedge stage1_clk) begin
        if (!data_reset_n) begin
            s1_field <= '0;
        end else if (peak_valid) begin
            s1_field <= {peak_address, 12'd0};
        end else begin
            s1_field <= queue_head[19:0];
        end
    end

    assign read_enable = s1_valid && s1_kind != KIND_MARKER;

    sram_2p_256x32 #(
        .WRITE_ON_A (1'b0)
    ) u_sram (
        .clk        (clk),
        .write_en   (write_enable),
        .write_addr (s4_address),
        .write_data (write_word),
        .read_en    (read_enable),
        .read_addr  (s1_field[19:12]),
        .read_data  (read_data_macro)
    );

    // compare stage 2 against the updates that land after its read
    assign s3_writes    = s3_valid && (s3_kind == KIND_VOTE || s3_kind == KIND_CLEAR);
    assign s2_hits_s3   = s3_writes && s3_field[19:12] == s2_field[19:12];
    assign s2_hits_s4   = s4_writes && s4_address == s2_field[19:12];
    assign s2_hits_h1   = h1_valid && h1_address == s2_field[19:12];

    // stage valids
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
        end
    end

    // stage 2
    clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (s1_valid | ~rst_n | ~data_reset_n),
        .test_enable (test_enable),
        .gated_clk   (stage2_clk)
    );

    always_ff @(posedge stage2_clk) begin
        if (!rst_n) begin
            s2_kind <= KIND_VOTE;
        end else begin
            s2_kind <= s1_kind;
        end
    end

    always_ff @(posedge stage2_clk) begin
        if (!data_reset_n) begin
            s2_field <= '0;
        end else begin
            s2_field <= s1_field;
        end
    end

    // stage 3: register the forward selects; a clear in flight selects
    // nothing, which forwards its zero without a term in the stage 3 mux
    clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (s2_valid | ~rst_n | ~data_reset_n),
        .test_enable (test_enable),
        .gated_clk   (stage3_clk)
    );

    always_ff @(posedge stage3_clk) begin
        if (!rst_n) begin
            s3_kind       <= KIND_VOTE;
            s3_from_s4    <= 1'b0;
            s3_from_h1    <= 1'b0;
            s3_from_h2    <= 1'b0;
            s3_from_macro <= 1'b0;
        end else begin
            s3_kind       <= s2_kind;
            s3_from_s4    <= s2_valid && s2_hits_s3 && s3_kind == KIND_VOTE;
            s3_from_h1    <= s2_valid && !s2_hits_s3 && s2_hits_s4;
            s3_from_h2    <= s2_valid && !s2_hits_s3 && !s2_hits_s4 && s2_hits_h1;
            s3_from_macro <= s2_valid && !s2_hits_s3 && !s2_hits_s4 && !s2_hits_h1;
        end
    end

    always_ff @(posedge stage3_clk) begin
        if (!data_reset_n) begin
            s3_field <= '0;
        end else begin
            s3_field <= s2_field;
        end
    end

    // capture the macro output with no logic in front, so the macro read
    // keeps its budget; the value is used only under a stage 3 select that
    // is reset, so this register needs no reset of its own
    always_ff @(posedge stage3_clk) begin
        stored_word <= read_data_macro;
    end

    // stage 3: newest value of the word, then the saturating add
    always_comb begin
        base_word = ({32{s3_from_s4}} & s4_data)
                  | ({32{s3_from_h1}} & h1_data)
                  | ({32{s3_from_h2}} & h2_data)
                  | ({32{s3_from_macro}} & stored_word);
        for (int k = 0; k < 4; k++) begin
            logic [8:0] total;
            total = {1'b0, base_word[8*k +: 8]} + {6'd0, s3_field[3*k +: 3]};
            sum_word[8*k +: 8] = total[8] ? 8'hFF : total[7:0];
            lost_count[k]      = total[8];
        end
        s3_result = s3_kind == KIND_VOTE ? sum_word : base_word;
    end

    // stage 4: write on port B; sweep writes zero after reset. The write
    // and retire flags are decoded a stage early, so that the macro write
    // enable and the gates behind stage 4 start at a flop.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s4_writes  <= 1'b0;
            s4_retires <= 1'b0;
            s4_lost    <= 1'b0;
        end else if (sweep) begin
            s4_writes  <= 1'b1;
            s4_retires <= 1'b0;
            s4_lost    <= 1'b0;
        end else begin
            s4_writes  <= s3_writes;
            s4_retires <= s3_valid && s3_kind == KIND_MARKER;
            s4_lost    <= s3_valid && s3_kind == KIND_VOTE && |lost_count;
        end
    end

    clock_gate u_sweep_gate (
        .clk         (clk),
        .enable      (sweep | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (sweep_clk)
    );

    always_ff @(posedge sweep_clk) begin
        if (!rst_n) begin
            sweep         <= 1'b1;
            sweep_address <= '0;
        end else begin
            sweep_address <= sweep_address + 1'b1;
            sweep         <= sweep_address != 8'hFF;
        end
    end

    clock_gate u_stage4_gate (
        .clk         (clk),
        .enable      (s3_valid | sweep | ~rst_n | ~data_reset_n),
        .test_enable (test_enable),
        .gated_clk   (stage4_clk)
    );

    always_ff @(posedge stage4_clk) begin
        if (!rst_n) begin
            s4_kind <= KIND_VOTE;
        end else if (sweep) begin
            s4_kind <= KIND_CLEAR;
        end else begin
            s4_kind <= s3_kind;
        end
    end

    always_ff @(posedge stage4_clk) begin
        if (!data_reset_n) begin
            s4_address <= '0;
            s4_data    <= '0;
            s4_marker  <= '0;
        end else if (sweep) begin
            s4_address <= sweep_address;
            s4_data    <= '0;
            s4_marker  <= '0;
        end else begin
            s4_address <= s3_field[19:12];
            s4_data    <= s3_result;
            s4_marker  <= s3_field[10:0];
        end
    end

    assign write_enable = s4_writes;
    assign write_word   = s4_kind == KIND_CLEAR ? 32'd0 : s4_data;
    assign read_data    = s4_data;

    // keep the last two written words for forwarding
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            h1_valid <= 1'b0;
        end else begin
            h1_valid <= s4_writes;
        end
    end

    clock_gate u_h1_gate (
        .clk         (clk),
        .enable      (s4_writes | ~data_reset_n),
        .test_enable (test_enable),
        .gated_clk   (h1_clk)
    );

    always_ff @(posedge h1_clk) begin
        if (!data_reset_n) begin
            h1_address <= '0;
            h1_data    <= '0;
        end else begin
            h1_address <= s4_address;
            h1_data    <= write_word;
        end
    end

    clock_gate u_h2_gate (
        .clk         (clk),
        .enable      (h1_valid | ~data_reset_n),
        .test_enable (test_enable),
        .gated_clk   (h2_clk)
    );

    always_ff @(posedge h2_clk) begin
        if (!data_reset_n) begin
            h2_data <= '0;
        end else begin
            h2_data <= h1_data;
        end
    end

    // retire markers and collect the frame's saturation
    clock_gate u_done_gate (
        .clk         (clk),
        .enable      (s4_retires | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (done_clk)
    );

    always_ff @(posedge done_clk) begin
        if (!rst_n) begin
            done_row       <= '0;
            done_frame     <= 1'b0;
            done_status    <= '0;
            done_saturated <= 1'b0;
        end else if (s4_marker[10]) begin
            done_row       <= '0;
            done_frame     <= !done_frame;
            done_status    <= s4_marker[9:7];
            done_saturated <= saturated_pending;
        end else begin
            done_row <= s4_marker[6:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            saturated_pending <= 1'b0;
        end else if (s4_retires && s4_marker[10]) begin
            saturated_pending <= 1'b0;
        end else if (s4_lost) begin
            saturated_pending <= 1'b1;
        end
    end

endmodule
