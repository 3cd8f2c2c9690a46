// Register slave

module regs (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          test_enable,

    input  logic          s_axi_awvalid,
    output logic          s_axi_awready,
    input  logic [11:0]   s_axi_awaddr,
    input  logic          s_axi_wvalid,
    output logic          s_axi_wready,
    input  logic [31:0]   s_axi_wdata,
    input  logic [3:0]    s_axi_wstrb,
    output logic          s_axi_bvalid,
    input  logic          s_axi_bready,
    output logic [1:0]    s_axi_bresp,
    input  logic          s_axi_arvalid,
    output logic          s_axi_arready,
    input  logic [11:0]   s_axi_araddr,
    output logic          s_axi_rvalid,
    input  logic          s_axi_rready,
    output logic [31:0]   s_axi_rdata,
    output logic [1:0]    s_axi_rresp,

    output logic          run,
    output logic [10:0]   threshold,
    output logic [7:0]    min_votes,
    output logic [31:0]   radii,
    output logic [1535:0] offset_table,
    input  logic          core_idle,
    input  logic          core_sweep,
    input  logic [4:0]    core_status,
    input  logic [31:0]   frame_count,
    output logic          status_clear_toggle,
    output logic [4:0]    status_clear_mask,
    output logic          settings_reset
);

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    logic        write_accept;
    logic        write_fire;
    logic [9:0]  write_word;
    logic        write_ctrl;
    logic        write_status;
    logic        write_count;
    logic        write_threshold;
    logic        write_min_votes;
    logic        write_radii;
    logic        write_offset;
    logic        write_setting;
    logic        write_known;
    logic        write_allowed;
    logic [4:0]  clear_bits;
    logic        write_clk;

    logic        idle;
    logic [5:0]  clamped_dx;
    logic [5:0]  clamped_dy;
    logic        threshold_clk;
    logic [7:0]  threshold_low;
    logic [2:0]  threshold_high;
    logic        min_votes_clk;
    logic [5:0]  offset_dx [128];
    logic [5:0]  offset_dy [128];

    logic        read_accept;
    logic        read_fire;
    logic        read_capture;
    logic [9:0]  read_address;
    logic        read_address_clk;
    logic        read_offset;
    logic        read_known;
    logic [31:0] read_value;
    logic        read_clk;

    function automatic logic [5:0] clamp_offset(input logic [5:0] value);
        if (!value[5] && (value > 6'd24)) begin
            clamp_offset = 6'd24;
        end else if (value[5] && (value < 6'b101000)) begin
            clamp_offset = 6'b101000;
        end else begin
            clamp_offset = value;
        end
    endfunction

    assign idle = ~run & core_idle;

    // Accept a write when address and data are both valid and no response waits
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_accept <= 1'b0;
        end else begin
            write_accept <= s_axi_awvalid & s_axi_wvalid & ~s_axi_bvalid & ~write_accept;
        end
    end

    assign s_axi_awready = write_accept;
    assign s_axi_wready  = write_accept;
    assign write_fire    = write_accept & s_axi_awvalid & s_axi_wvalid;

    // Decode the write
    assign write_word      = s_axi_awaddr[11:2];
    assign write_ctrl      = write_word == 10'h000;
    assign write_status    = write_word == 10'h001;
    assign write_count     = write_word == 10'h002;
    assign write_threshold = write_word == 10'h003;
    assign write_min_votes = write_word == 10'h004;
    assign write_radii     = write_word == 10'h005;
    assign write_offset    = s_axi_awaddr[11:9] == 3'b001;
    assign write_setting   = write_threshold | write_min_votes | write_radii | write_offset;
    assign write_known     = write_ctrl | write_status | write_count | write_setting;
    assign write_allowed   = write_fire & write_known & (~write_setting | idle);

    // Clock the write registers in the cycle of AWREADY only. Their decode stays in the D logic,
    // because it starts at the address and data pins and is too deep for a gate enable.
    clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_accept | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
    );

    // Answer the write
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s_axi_bvalid <= 1'b0;
        end else if (write_fire) begin
            s_axi_bvalid <= 1'b1;
        end else if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
        end
    end

    always_ff @(posedge write_clk) begin
        if (!rst_n) begin
            s_axi_bresp <= OKAY;
        end else if (write_fire) begin
            s_axi_bresp <= (write_known & (~write_setting | idle)) ? OKAY : SLVERR;
        end
    end

    // Write the control bit and the radii
    always_ff @(posedge write_clk) begin
        if (!rst_n) begin
            run   <= 1'b0;
            radii <= '0;
        end else begin
            if (write_allowed & write_ctrl & s_axi_wstrb[0]) begin
                run <= s_axi_wdata[0];
            end
            for (int k = 0; k < 4; k++) begin
                if (write_allowed & write_radii & s_axi_wstrb[k]) begin
                    radii[8*k +: 5] <= s_axi_wdata[8*k +: 5];
                    radii[8*k + 7]  <= s_axi_wdata[8*k + 7];
                end
            end
        end
    end

    // Write the threshold and the minimum votes
    clock_gate u_threshold_gate (
        .clk         (clk),
        .enable      ((write_allowed & write_threshold & s_axi_wstrb[0]) | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
        if (!rst_n) begin
            threshold_low <= 8'hFF;
        end else begin
            threshold_low <= s_axi_wdata[7:0];
        end
    end

    always_ff @(posedge write_clk) begin
        if (!rst_n) begin
            threshold_high <= 3'h7;
        end else if (write_allowed & write_threshold & s_axi_wstrb[1]) begin
            threshold_high <= s_axi_wdata[10:8];
        end
    end

    assign threshold = {threshold_high, threshold_low};

    clock_gate u_min_votes_gate (
        .clk         (clk),
        .enable      ((write_allowed & write_min_votes & s_axi_wstrb[0]) | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (min_votes_clk)
    );

    always_ff @(posedge min_votes_clk) begin
        if (!rst_n) begin
            min_votes <= 8'h10;
        end else begin
            min_votes <= s_axi_wdata[7:0];
        end
    end

    // Hand the W1C bits to the core by a toggle; the mask resets with it so a reset toggle clears nothing
    assign clear_bits = s_axi_wdata[5:1];

    always_ff @(posedge write_clk) begin
        if (!rst_n) begin
            status_clear_toggle <= 1'b0;
            status_clear_mask   <= '0;
        end else if (write_allowed & write_status & s_axi_wstrb[0] & (clear_bits != 5'd0)) begin
            status_clear_toggle <= ~status_clear_toggle;
            status_clear_mask   <= clear_bits;
        end
    end

    // Write the offset table, held to -24 to +24; it has no reset
    assign clamped_dx = clamp_offset(s_axi_wdata[5:0]);
    assign clamped_dy = clamp_offset(s_axi_wdata[13:8]);

    for (genvar i = 0; i < 128; i++) begin : g_offset
        logic dx_clk;
        logic dy_clk;

        clock_gate u_dx_gate (
            .clk         (clk),
            .enable      (write_allowed & write_offset & (s_axi_awaddr[8:2] == 7'(i)) & s_axi_wstrb[0]),
            .test_enable (test_enable),
            .gated_clk   (dx_clk)
        );

        clock_gate u_dy_gate (
            .clk         (clk),
            .enable      (write_allowed & write_offset & (s_axi_awaddr[8:2] == 7'(i)) & s_axi_wstrb[1]),
            .test_enable (test_enable),
            .gated_clk   (dy_clk)
        );

        logic [5:0] dx;
        logic [5:0] dy;

        always_ff @(posedge dx_clk) begin
            dx <= clamped_dx;
        end

        always_ff @(posedge dy_clk) begin
            dy <= clamped_dy;
        end

        assign offset_dx[i] = dx;
        assign offset_dy[i] = dy;

        assign offset_table[12*i +: 6]     = offset_dx[i];
        assign offset_table[12*i + 6 +: 6] = offset_dy[i];
    end

    // Accept a read when no read data waits
    assign read_capture = s_axi_arvalid & ~s_axi_rvalid & ~read_accept;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_accept <= 1'b0;
        end else begin
            read_accept <= read_capture;
        end
    end

    assign s_axi_arready = read_accept;
    assign read_fire     = read_accept & s_axi_arvalid;

    // Register the read address in the cycle before ARREADY, so the decode starts from a flop.
    // The master holds ARADDR stable while ARVALID is high, so the address still matches at the handshake.
    clock_gate u_read_address_gate (
        .clk         (clk),
        .enable      (read_capture | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (read_address_clk)
    );

    always_ff @(posedge read_address_clk) begin
        if (!rst_n) begin
            read_address <= '0;
        end else begin
            read_address <= s_axi_araddr[11:2];
        end
    end

    // Select the read value
    assign read_offset = read_address[9:7] == 3'b001;

    always_comb begin
        read_known = 1'b1;
        read_value = 32'd0;
        if (read_offset) begin
            read_value[5:0]  = offset_dx[read_address[6:0]];
            read_value[13:8] = offset_dy[read_address[6:0]];
        end else begin
            case (read_address)
                10'h000: read_value[0] = run;
                10'h001: read_value = {23'd0, core_sweep, 2'd0, core_status, idle};
                10'h002: read_value = frame_count;
                10'h003: read_value[10:0] = threshold;
                10'h004: read_value[7:0] = min_votes;
                10'h005: read_value = radii;
                default: read_known = 1'b0;
            endcase
        end
    end

    // Return the read data in the next cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s_axi_rvalid <= 1'b0;
        end else if (read_fire) begin
            s_axi_rvalid <= 1'b1;
        end else if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
        end
    end

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_fire | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        if (!rst_n) begin
            s_axi_rdata <= '0;
            s_axi_rresp <= OKAY;
        end else begin
            s_axi_rdata <= read_value;
            s_axi_rresp <= read_known ? OKAY : SLVERR;
        end
    end

    // Mark the cycles in which the domain is held in reset, aligned with the
    // settings, which take their reset values at the same edge
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            settings_reset <= 1'b1;
        end else begin
            settings_reset <= 1'b0;
        end
    end

endmodule
