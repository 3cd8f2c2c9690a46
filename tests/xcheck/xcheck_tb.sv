// Four-state reset check

`timescale 1ns / 10ps

module xcheck_tb;

    // Clocks, 133 MHz core rounded to the 10 ps grid of the cell models
    localparam realtime CORE_HALF = 3.76;
    localparam realtime CORE_PERIOD = 2 * CORE_HALF;
    localparam realtime CFG_PERIOD = 2 * CORE_PERIOD;

    // Reset lengths of the specification
    localparam int CORE_RESET_CYCLES = 4;
    localparam int CFG_RESET_CYCLES = 4;

    // Output flops leave X on the third edge of their own clock after the
    // pin falls: two synchronizer stages, then the synchronous reset itself.
    localparam int KNOWN_EDGE = 3;

    // Run lengths in core cycles
    localparam int READ_CYCLES = 400;
    localparam int RESPONSE_TIMEOUT = 32;
    localparam int WATCHDOG_CYCLES = 2000;
    localparam int REPORT_LIMIT = 20;

    localparam logic [11:0] STATUS_ADDR = 12'h004;
    localparam int IDLE_BIT = 0;
    localparam int SWEEP_BIT = 8;

    logic        core_clk = 1'b0;
    logic        cfg_clk = 1'b0;
    logic        core_rst_n;
    logic        cfg_rst_n;

    logic        px_valid;
    logic        px_ready;
    logic [31:0] px_data;
    logic        px_sof;
    logic        px_eor;
    logic        disk_valid;
    logic        disk_ready;
    logic [63:0] disk_data;

    logic        s_axi_awvalid;
    logic        s_axi_awready;
    logic [11:0] s_axi_awaddr;
    logic        s_axi_wvalid;
    logic        s_axi_wready;
    logic [31:0] s_axi_wdata;
    logic [3:0]  s_axi_wstrb;
    logic        s_axi_bvalid;
    logic        s_axi_bready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_arvalid;
    logic        s_axi_arready;
    logic [11:0] s_axi_araddr;
    logic        s_axi_rvalid;
    logic        s_axi_rready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;

    logic        test_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    bit          core_released;
    bit          cfg_released;
    int          core_edges;
    int          cfg_edges;
    int          release_edges;
    int          checks_in_reset;
    int          checks_released;
    int          errors;
    int          reads;
    int          ready_cycle;
    logic [31:0] last_status;

    bragg_locator dut (.*);

    function automatic int cfg_phase();
        int value;

        if (!$value$plusargs("phase=%d", value)) begin
            value = 0;
        end
        return value;
    endfunction

    // Run both clocks, cfg_clk rising with every other core_clk edge. Phase 0
    // starts cfg_clk on the first core edge, phase 1 on the second, so the cfg
    // domain leaves X one core cycle later.
    always #(CORE_HALF) core_clk = ~core_clk;

    initial begin
        #(CORE_HALF + cfg_phase() * CORE_PERIOD);
        forever begin
            cfg_clk = 1'b1;
            #(CORE_PERIOD);
            cfg_clk = 1'b0;
            #(CORE_PERIOD);
        end
    end

    // Count edges from the reset fall at time zero
    always @(posedge core_clk) begin
        core_edges++;
        if (core_released) begin
            release_edges++;
        end
    end

    always @(posedge cfg_clk) begin
        cfg_edges++;
    end

    task automatic report_unknown(input string name, input string value);
        errors++;
        if (errors <= REPORT_LIMIT) begin
            $display("xcheck: ERROR %s = %s at %0.2f ns, core edge %0d after power-up", name, value, $realtime, core_edges);
        end
    endtask

    // Check the control outputs half a core cycle after every rising edge
    always @(negedge core_clk) begin
        if (core_edges < KNOWN_EDGE) begin
            $display("xcheck: core edge %0d after power-up, not yet checked: px_ready %b disk_valid %b s_axi_arready %b s_axi_rvalid %b",
                     core_edges, px_ready, disk_valid, s_axi_arready, s_axi_rvalid);
        end
        if (core_edges >= KNOWN_EDGE) begin
            if ($isunknown(px_ready)) report_unknown("px_ready", $sformatf("%b", px_ready));
            if ($isunknown(disk_valid)) report_unknown("disk_valid", $sformatf("%b", disk_valid));
            if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out));
        end
        if (cfg_edges >= KNOWN_EDGE) begin
            if ($isunknown(s_axi_awready)) report_unknown("s_axi_awready", $sformatf("%b", s_axi_awready));
            if ($isunknown(s_axi_wready)) report_unknown("s_axi_wready", $sformatf("%b", s_axi_wready));
            if ($isunknown(s_axi_bvalid)) report_unknown("s_axi_bvalid", $sformatf("%b", s_axi_bvalid));
            if ($isunknown(s_axi_arready)) report_unknown("s_axi_arready", $sformatf("%b", s_axi_arready));
            if ($isunknown(s_axi_rvalid)) report_unknown("s_axi_rvalid", $sformatf("%b", s_axi_rvalid));
        end
        if (core_edges >= KNOWN_EDGE) begin
            if (core_released && cfg_released) begin
                checks_released++;
            end else begin
                checks_in_reset++;
            end
        end
    end

    // Note when px_ready first rises after the core reset
    always @(posedge core_clk) begin
        if (core_released && ready_cycle < 0 && px_ready === 1'b1) begin
            ready_cycle = release_edges;
            $display("xcheck: px_ready high %0d core cycles after core_rst_n rose", ready_cycle);
        end
    end

    // Read STATUS once and check the response
    task automatic read_status();
        int wait_cycles;

        s_axi_araddr  <= STATUS_ADDR;
        s_axi_arvalid <= 1'b1;
        s_axi_rready  <= 1'b1;
        wait_cycles = 0;
        do begin
            @(posedge cfg_clk);
            wait_cycles++;
        end while (s_axi_arready !== 1'b1 && wait_cycles < RESPONSE_TIMEOUT);
        s_axi_arvalid <= 1'b0;
        if (s_axi_arready !== 1'b1) begin
            errors++;
            $display("xcheck: ERROR read of STATUS not accepted within %0d cfg cycles", RESPONSE_TIMEOUT);
            return;
        end

        wait_cycles = 0;
        do begin
            @(posedge cfg_clk);
            wait_cycles++;
        end while (s_axi_rvalid !== 1'b1 && wait_cycles < RESPONSE_TIMEOUT);
        s_axi_rready <= 1'b0;
        if (s_axi_rvalid !== 1'b1) begin
            errors++;
            $display("xcheck: ERROR no read response within %0d cfg cycles", RESPONSE_TIMEOUT);
            return;
        end

        reads++;
        if ($isunknown(s_axi_rdata) || $isunknown(s_axi_rresp)) begin
            errors++;
            $display("xcheck: ERROR STATUS read %0d returned rdata %h rresp %b at %0.2f ns", reads, s_axi_rdata, s_axi_rresp, $realtime);
        end else if (s_axi_rdata !== last_status) begin
            $display("xcheck: STATUS = %h (SWEEP %b, IDLE %b), rresp %b, %0d core cycles after core_rst_n rose",
                     s_axi_rdata, s_axi_rdata[SWEEP_BIT], s_axi_rdata[IDLE_BIT], s_axi_rresp, release_edges);
        end
        last_status = s_axi_rdata;
    endtask

    // Stop a run that hangs
    initial begin
        repeat (WATCHDOG_CYCLES) @(posedge core_clk);
        $display("xcheck: FAIL, no end after %0d core cycles", WATCHDOG_CYCLES);
        $fatal(1, "xcheck time-out");
    end

    initial begin
        ready_cycle = -1;
        last_status = 'x;

        // Drive the inputs to idle values
        test_mode     = 1'b0;
        scan_en       = 1'b0;
        scan_in       = 8'd0;
        px_valid      = 1'b0;
        px_data       = 32'd0;
        px_sof        = 1'b0;
        px_eor        = 1'b0;
        disk_ready    = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr  = 12'd0;
        s_axi_wvalid  = 1'b0;
        s_axi_wdata   = 32'd0;
        s_axi_wstrb   = 4'd0;
        s_axi_bready  = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_araddr  = 12'd0;
        s_axi_rready  = 1'b0;
        core_rst_n    = 1'b0;
        cfg_rst_n     = 1'b0;
        $display("xcheck: phase %0d, both resets low from power-up", cfg_phase());

        // Release after the minimum low times
        #(CORE_RESET_CYCLES * CORE_PERIOD);
        core_rst_n    = 1'b1;
        core_released = 1'b1;
        $display("xcheck: core_rst_n high at %0.2f ns after %0d core cycles", $realtime, CORE_RESET_CYCLES);
        #(CFG_RESET_CYCLES * CFG_PERIOD - CORE_RESET_CYCLES * CORE_PERIOD);
        cfg_rst_n    = 1'b1;
        cfg_released = 1'b1;
        $display("xcheck: cfg_rst_n high at %0.2f ns after %0d cfg cycles", $realtime, CFG_RESET_CYCLES);
        $display("xcheck: %0d checks in reset, %0d errors", checks_in_reset, errors);

        // Read STATUS back to back from the first cfg edge after the release
        while (release_edges < READ_CYCLES) begin
            read_status();
        end
        $display("xcheck: %0d STATUS reads done", reads);

        if (ready_cycle < 0) begin
            $display("xcheck: px_ready did not rise in %0d core cycles", READ_CYCLES);
        end

        if (errors > REPORT_LIMIT) begin
            $display("xcheck: %0d further errors not shown", errors - REPORT_LIMIT);
        end
        $display("xcheck: %0d checks in reset, %0d after release, %0d STATUS reads", checks_in_reset, checks_released, reads);
        if (errors == 0 && checks_in_reset > 0 && checks_released > 0 && reads > 0) begin
            $display("xcheck: PASS phase %0d", cfg_phase());
            $finish;
        end
        $display("xcheck: FAIL phase %0d, %0d errors", cfg_phase(), errors);
        $fatal(1, "xcheck failed");
    end

endmodule
