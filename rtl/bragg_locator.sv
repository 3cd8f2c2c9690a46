// Bragg-disk locator

module bragg_locator #(
    parameter int VOTE_LANES = 8
) (
    input  logic        core_clk,
    input  logic        cfg_clk,
    input  logic        core_rst_n,
    input  logic        cfg_rst_n,

    input  logic        px_valid,
    output logic        px_ready,
    input  logic [31:0] px_data,
    input  logic        px_sof,
    input  logic        px_eor,

    output logic        disk_valid,
    input  logic        disk_ready,
    output logic [63:0] disk_data,

    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    input  logic [11:0] s_axi_araddr,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int QUEUE_DEPTH  = 8;
    localparam int RECORD_DEPTH = 16;

    logic          core_rst_sync_n;
    logic          cfg_rst_sync_n;
    logic          settings_reset;

    logic          run;
    logic [10:0]   threshold;
    logic [7:0]    min_votes;
    logic [31:0]   radii;
    logic [1535:0] offset_table;
    logic          core_idle;
    logic          sweep;
    logic [4:0]    core_status;
    logic [31:0]   frame_count;
    logic          status_clear_toggle;
    logic [4:0]    status_clear_mask;

    logic          frame_start;
    logic          long_frame;
    logic          fifo_space;
    logic          line_valid;
    logic          line_pixels;
    logic          line_center;
    logic [4:0]    line_beat;
    logic          line_parity;
    logic [31:0]   line_current;
    logic [31:0]   line_even;
    logic [31:0]   line_odd;
    logic          line_row_end;
    logic          line_frame_end;
    logic          line_discard;
    logic [2:0]    line_status;

    logic          edge_valid;
    logic [3:0]    edge_flags;
    logic [19:0]   edge_sector;
    logic [4:0]    edge_beat;
    logic          edge_row_end;
    logic          edge_frame_end;
    logic          edge_discard;
    logic [2:0]    edge_status;

    logic                    vote_valid;
    logic                    vote_ready;
    logic [VOTE_LANES-1:0]   vote_lane_valid;
    logic [VOTE_LANES*6-1:0] vote_lane_row;
    logic [VOTE_LANES*6-1:0] vote_lane_col;
    logic                    vote_frame;
    logic                    vote_marker;
    logic                    vote_marker_end;
    logic [6:0]              vote_marker_row;
    logic [2:0]              vote_marker_status;

    logic [15:0]   queue_push;
    logic [335:0]  queue_entry;
    logic [7:0]    queue_pop;
    logic          peak_valid;
    logic          peak_clear;
    logic [7:0]    peak_address;
    logic [255:0]  read_data;
    logic [55:0]   done_row;
    logic [7:0]    done_frame;
    logic [7:0]    done_saturated;
    logic [2:0]    done_status [8];
    logic [7:0]    bank_sweep;
    logic          release_valid;
    logic [4:0]    release_row;
    logic          frame_done;

    // synchronize the resets
    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_pin (core_rst_n),
        .test_mode (test_mode),
        .rst_n     (core_rst_sync_n)
    );

    reset_sync u_cfg_reset (
        .clk       (cfg_clk),
        .rst_n_pin (cfg_rst_n),
        .test_mode (test_mode),
        .rst_n     (cfg_rst_sync_n)
    );

    // register slave
    regs u_regs (
        .clk                 (cfg_clk),
        .rst_n               (cfg_rst_sync_n),
        .test_enable         (scan_en),
        .s_axi_awvalid       (s_axi_awvalid),
        .s_axi_awready       (s_axi_awready),
        .s_axi_awaddr        (s_axi_awaddr),
        .s_axi_wvalid        (s_axi_wvalid),
        .s_axi_wready        (s_axi_wready),
        .s_axi_wdata         (s_axi_wdata),
        .s_axi_wstrb         (s_axi_wstrb),
        .s_axi_bvalid        (s_axi_bvalid),
        .s_axi_bready        (s_axi_bready),
        .s_axi_bresp         (s_axi_bresp),
        .s_axi_arvalid       (s_axi_arvalid),
        .s_axi_arready       (s_axi_arready),
        .s_axi_araddr        (s_axi_araddr),
        .s_axi_rvalid        (s_axi_rvalid),
        .s_axi_rready        (s_axi_rready),
        .s_axi_rdata         (s_axi_rdata),
        .s_axi_rresp         (s_axi_rresp),
        .run                 (run),
        .threshold           (threshold),
        .min_votes           (min_votes),
        .radii               (radii),
        .offset_table        (offset_table),
        .core_idle           (core_idle),
        .core_sweep          (sweep),
        .core_status         (core_status),
        .frame_count         (frame_count),
        .status_clear_toggle (status_clear_toggle),
        .status_clear_mask   (status_clear_mask),
        .settings_reset      (settings_reset)
    );

    // pixel port and line buffers
    ingest u_ingest (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .test_enable    (scan_en),
        .px_valid       (px_valid),
        .px_ready       (px_ready),
        .px_data        (px_data),
        .px_sof         (px_sof),
        .px_eor         (px_eor),
        .run            (run),
        .sweep          (sweep),
        .settings_reset (settings_reset),
        .frame_start    (frame_start),
        .long_frame     (long_frame),
        .fifo_space     (fifo_space),
        .line_valid     (line_valid),
        .line_pixels    (line_pixels),
        .line_center    (line_center),
        .line_beat      (line_beat),
        .line_parity    (line_parity),
        .line_current   (line_current),
        .line_even      (line_even),
        .line_odd       (line_odd),
        .line_row_end   (line_row_end),
        .line_frame_end (line_frame_end),
        .line_discard   (line_discard),
        .line_status    (line_status)
    );

    // edge filter
    sobel u_sobel (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .test_enable    (scan_en),
        .threshold      (threshold),
        .line_valid     (line_valid),
        .line_pixels    (line_pixels),
        .line_center    (line_center),
        .line_beat      (line_beat),
        .line_parity    (line_parity),
        .line_current   (line_current),
        .line_even      (line_even),
        .line_odd       (line_odd),
        .line_row_end   (line_row_end),
        .line_frame_end (line_frame_end),
        .line_discard   (line_discard),
        .line_status    (line_status),
        .edge_valid     (edge_valid),
        .edge_flags     (edge_flags),
        .edge_sector    (edge_sector),
        .edge_beat      (edge_beat),
        .edge_row_end   (edge_row_end),
        .edge_frame_end (edge_frame_end),
        .edge_discard   (edge_discard),
        .edge_status    (edge_status)
    );

    // vote generator
    vote_gen #(
        .VOTE_LANES (VOTE_LANES)
    ) u_vote_gen (
        .clk                (core_clk),
        .rst_n              (core_rst_sync_n),
        .test_enable        (scan_en),
        .radii              (radii),
        .offset_table       (offset_table),
        .edge_valid         (edge_valid),
        .edge_flags         (edge_flags),
        .edge_sector        (edge_sector),
        .edge_beat          (edge_beat),
        .edge_row_end       (edge_row_end),
        .edge_frame_end     (edge_frame_end),
        .edge_discard       (edge_discard),
        .edge_status        (edge_status),
        .fifo_space         (fifo_space),
        .vote_valid         (vote_valid),
        .vote_ready         (vote_ready),
        .vote_lane_valid    (vote_lane_valid),
        .vote_lane_row      (vote_lane_row),
        .vote_lane_col      (vote_lane_col),
        .vote_frame         (vote_frame),
        .vote_marker        (vote_marker),
        .vote_marker_end    (vote_marker_end),
        .vote_marker_row    (vote_marker_row),
        .vote_marker_status (vote_marker_status)
    );

    // merging crossbar
    vote_xbar #(
        .VOTE_LANES  (VOTE_LANES),
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_xbar (
        .clk                (core_clk),
        .rst_n              (core_rst_sync_n),
        .test_enable        (scan_en),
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
        .queue_pop          (queue_pop),
        .release_valid      (release_valid),
        .release_row        (release_row),
        .frame_done         (frame_done)
    );

    // accumulator banks
    for (genvar bank = 0; bank < 8; bank++) begin : u_bank
        acc_bank #(
            .QUEUE_DEPTH (QUEUE_DEPTH)
        ) u_acc (
            .clk            (core_clk),
            .rst_n          (core_rst_sync_n),
            .test_enable    (scan_en),
            .push_valid     (queue_push[2*bank +: 2]),
            .push_entry     (queue_entry[42*bank +: 42]),
            .pop            (queue_pop[bank]),
            .peak_valid     (peak_valid),
            .peak_clear     (peak_clear),
            .peak_address   (peak_address),
            .read_data      (read_data[32*bank +: 32]),
            .done_row       (done_row[7*bank +: 7]),
            .done_frame     (done_frame[bank]),
            .done_status    (done_status[bank]),
            .done_saturated (done_saturated[bank]),
            .sweep          (bank_sweep[bank])
        );
    end

    // take the sweep from one bank, since all eight leave reset together
    assign sweep = bank_sweep[0];

    // peak stage and record port
    peak #(
        .RECORD_DEPTH (RECORD_DEPTH)
    ) u_peak (
        .clk                 (core_clk),
        .rst_n               (core_rst_sync_n),
        .test_enable         (scan_en),
        .peak_valid          (peak_valid),
        .peak_clear          (peak_clear),
        .peak_address        (peak_address),
        .read_data           (read_data),
        .done_row            (done_row),
        .done_frame          (done_frame),
        .done_saturated      (done_saturated),
        .done_status         (done_status[0]),
        .release_valid       (release_valid),
        .release_row         (release_row),
        .frame_done          (frame_done),
        .min_votes           (min_votes),
        .radii               (radii),
        .settings_reset      (settings_reset),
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

    // drive the scan outputs low until the chains are stitched
    assign scan_out = 8'd0;

endmodule
