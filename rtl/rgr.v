// Kelowna-RGR remote get responder, top level

module rgr #(
    parameter SB_DEPTH = 24
) (
    input          clk,
    input          rst_n,
    input          ring_clk,
    input          ring_rst_n,

    input          req_valid,
    output         req_ready,
    input          req_first,
    input  [27:0]  req_hdr,
    input  [255:0] req_data,
    input          req_last,

    output         rsp_valid,
    input          rsp_ready,
    output [14:0]  rsp_hdr,
    output [255:0] rsp_data,
    output         rsp_last,

    input          ring_in_valid,
    input          ring_in_resp,
    input          ring_in_write,
    input          ring_in_error,
    input  [7:0]   ring_in_hops,
    input  [7:0]   ring_in_addr,
    input  [31:0]  ring_in_data,
    output         ring_out_valid,
    output         ring_out_resp,
    output         ring_out_write,
    output         ring_out_error,
    output [7:0]   ring_out_hops,
    output [7:0]   ring_out_addr,
    output [31:0]  ring_out_data,

    input          scan_en,
    input  [16:0]  scan_in,
    output [16:0]  scan_out
);

    localparam SB_IDX = $clog2(SB_DEPTH);

    // Resets
    wire core_rst;
    wire ring_rst;
    wire bridge_rst;

    // Ingress to scoreboard and put buffer
    wire          alloc_valid;
    wire [3:0]    alloc_source;
    wire [10:0]   alloc_addr;
    wire [2:0]    alloc_len_m1;
    wire          sb_can_alloc;
    wire [SB_IDX-1:0] alloc_index;
    wire          pbuf_wr_valid;
    wire [255:0]  pbuf_wr_data;
    wire          pbuf_space_ok;

    // Ingress to scoreboard
    wire          cmd_valid;
    wire [1:0]    cmd_kind;
    wire [3:0]    cmd_source;
    wire [7:0]    cmd_tag;
    wire [10:0]   cmd_addr;
    wire [2:0]    cmd_len_m1;
    wire          cmd_error;

    // Scoreboard to get queues
    wire          desc_valid;
    wire [1:0]    desc_kind;
    wire [3:0]    desc_source;
    wire [7:0]    desc_tag;
    wire [10:0]   desc_addr;
    wire [2:0]    desc_len_m1;
    wire          desc_error;
    wire          desc_hold;
    wire [SB_IDX-1:0]   desc_hold_index;
    wire [SB_DEPTH-1:0] sb_valid;

    // Get queue releases
    wire          q_release_valid;
    wire [3:0]    q_release_source;
    wire          hold_release_valid;
    wire [SB_IDX-1:0] hold_release_index;

    // Get queues to bank array
    wire          pick_valid;
    wire          pick_ready;
    wire [1:0]    pick_kind;
    wire [3:0]    pick_source;
    wire [7:0]    pick_tag;
    wire [10:0]   pick_addr;
    wire [2:0]    pick_len_m1;
    wire          pick_error;

    // Put drain to bank array
    wire          drain_valid;
    wire [1:0]    drain_gran_valid;
    wire [2:0]    drain_bank0;
    wire [7:0]    drain_row0;
    wire [2:0]    drain_bank1;
    wire [7:0]    drain_row1;
    wire [255:0]  drain_data;
    wire [SB_IDX-1:0] drain_index;
    wire          drain_urgent;
    wire [1:0]    drain_grant;

    // Bank writes done
    wire          wr_done_valid;
    wire [1:0]    wr_done_count;
    wire [SB_IDX-1:0] wr_done_index;

    // Bank array to response assembler
    wire          beat_valid;
    wire [14:0]   beat_hdr;
    wire          beat_last;
    wire [255:0]  beat_data;
    wire          rsp_credit_return;

    // Idle flags
    wire ingress_idle;
    wire sb_idle;
    wire getq_idle;
    wire putbuf_idle;
    wire array_idle;
    wire rsp_idle;
    reg  core_idle;

    // Counters
    wire cnt_put;
    wire cnt_get;
    wire cnt_fence;
    wire cnt_error;

    // Memory BIST
    wire        bist_start;
    wire        bist_request;
    wire        bist_running;
    wire        bist_active;
    wire [7:0]  bist_addr;
    wire        bist_we;
    wire        bist_re;
    wire        bist_bit;
    wire [7:0]  bank_bist_fail;
    wire [3:0]  putbuf_bist_fail;
    wire [1:0]  getq_bist_fail;
    wire        bist_busy;
    wire        bist_done;
    wire        bist_pass;
    wire [13:0] bist_fail_mask;
    wire        bist_ending;

    // Reset synchronizers
    rgr_reset_sync u_core_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .rst   (core_rst)
    );

    rgr_reset_sync u_ring_reset_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .rst   (ring_rst)
    );

    rgr_reset_sync u_bridge_reset_sync (
        .clk   (clk),
        .rst_n (ring_rst_n),
        .rst   (bridge_rst)
    );

    // Front units
    rgr_ingress #(
        .SB_DEPTH (SB_DEPTH)
    ) u_ingress (
        .clk              (clk),
        .rst              (core_rst),
        .scan_en          (scan_en),
        .req_valid        (req_valid),
        .req_ready        (req_ready),
        .req_first        (req_first),
        .req_hdr          (req_hdr),
        .req_data         (req_data),
        .req_last         (req_last),
        .alloc_valid      (alloc_valid),
        .alloc_source     (alloc_source),
        .alloc_addr       (alloc_addr),
        .alloc_len_m1     (alloc_len_m1),
        .sb_can_alloc     (sb_can_alloc),
        .pbuf_wr_valid    (pbuf_wr_valid),
        .pbuf_wr_data     (pbuf_wr_data),
        .pbuf_space_ok    (pbuf_space_ok),
        .cmd_valid        (cmd_valid),
        .cmd_kind         (cmd_kind),
        .cmd_source       (cmd_source),
        .cmd_tag          (cmd_tag),
        .cmd_addr         (cmd_addr),
        .cmd_len_m1       (cmd_len_m1),
        .cmd_error        (cmd_error),
        .q_release_valid  (q_release_valid),
        .q_release_source (q_release_source),
        .bist_request     (bist_request),
        .bist_running     (bist_running),
        .ingress_idle     (ingress_idle),
        .cnt_put          (cnt_put),
        .cnt_get          (cnt_get),
        .cnt_fence        (cnt_fence),
        .cnt_error        (cnt_error)
    );

    rgr_scoreboard #(
        .SB_DEPTH (SB_DEPTH)
    ) u_scoreboard (
        .clk                (clk),
        .rst                (core_rst),
        .scan_en            (scan_en),
        .alloc_valid        (alloc_valid),
        .alloc_source       (alloc_source),
        .alloc_addr         (alloc_addr),
        .alloc_len_m1       (alloc_len_m1),
        .sb_can_alloc       (sb_can_alloc),
        .alloc_index        (alloc_index),
        .cmd_valid          (cmd_valid),
        .cmd_kind           (cmd_kind),
        .cmd_source         (cmd_source),
        .cmd_tag            (cmd_tag),
        .cmd_addr           (cmd_addr),
        .cmd_len_m1         (cmd_len_m1),
        .cmd_error          (cmd_error),
        .desc_valid         (desc_valid),
        .desc_kind          (desc_kind),
        .desc_source        (desc_source),
        .desc_tag           (desc_tag),
        .desc_addr          (desc_addr),
        .desc_len_m1        (desc_len_m1),
        .desc_error         (desc_error),
        .desc_hold          (desc_hold),
        .desc_hold_index    (desc_hold_index),
        .sb_valid           (sb_valid),
        .hold_release_valid (hold_release_valid),
        .hold_release_index (hold_release_index),
        .wr_done_valid      (wr_done_valid),
        .wr_done_count      (wr_done_count),
        .wr_done_index      (wr_done_index),
        .sb_idle            (sb_idle)
    );

    rgr_getq #(
        .SB_DEPTH (SB_DEPTH)
    ) u_getq (
        .clk                (clk),
        .rst                (core_rst),
        .scan_en            (scan_en),
        .desc_valid         (desc_valid),
        .desc_kind          (desc_kind),
        .desc_source        (desc_source),
        .desc_tag           (desc_tag),
        .desc_addr          (desc_addr),
        .desc_len_m1        (desc_len_m1),
        .desc_error         (desc_error),
        .desc_hold          (desc_hold),
        .desc_hold_index    (desc_hold_index),
        .sb_valid           (sb_valid),
        .q_release_valid    (q_release_valid),
        .q_release_source   (q_release_source),
        .hold_release_valid (hold_release_valid),
        .hold_release_index (hold_release_index),
        .pick_valid         (pick_valid),
        .pick_ready         (pick_ready),
        .pick_kind          (pick_kind),
        .pick_source        (pick_source),
        .pick_tag           (pick_tag),
        .pick_addr          (pick_addr),
        .pick_len_m1        (pick_len_m1),
        .pick_error         (pick_error),
        .rsp_credit_return  (rsp_credit_return),
        .getq_idle          (getq_idle),
        .bist_active        (bist_active),
        .bist_addr          (bist_addr),
        .bist_we            (bist_we),
        .bist_re            (bist_re),
        .bist_bit           (bist_bit),
        .bist_fail          (getq_bist_fail)
    );

    rgr_putbuf #(
        .SB_DEPTH (SB_DEPTH)
    ) u_putbuf (
        .clk              (clk),
        .rst              (core_rst),
        .scan_en          (scan_en),
        .alloc_valid      (alloc_valid),
        .alloc_addr       (alloc_addr),
        .alloc_len_m1     (alloc_len_m1),
        .alloc_index      (alloc_index),
        .pbuf_wr_valid    (pbuf_wr_valid),
        .pbuf_wr_data     (pbuf_wr_data),
        .pbuf_space_ok    (pbuf_space_ok),
        .drain_valid      (drain_valid),
        .drain_gran_valid (drain_gran_valid),
        .drain_bank0      (drain_bank0),
        .drain_row0       (drain_row0),
        .drain_bank1      (drain_bank1),
        .drain_row1       (drain_row1),
        .drain_data       (drain_data),
        .drain_index      (drain_index),
        .drain_urgent     (drain_urgent),
        .drain_grant      (drain_grant),
        .putbuf_idle      (putbuf_idle),
        .bist_active      (bist_active),
        .bist_addr        (bist_addr),
        .bist_we          (bist_we),
        .bist_re          (bist_re),
        .bist_bit         (bist_bit),
        .bist_fail        (putbuf_bist_fail)
    );

    // Bank array
    rgr_bank_array #(
        .SB_DEPTH (SB_DEPTH)
    ) u_bank_array (
        .clk              (clk),
        .rst              (core_rst),
        .scan_en          (scan_en),
        .pick_valid       (pick_valid),
        .pick_ready       (pick_ready),
        .pick_kind        (pick_kind),
        .pick_source      (pick_source),
        .pick_tag         (pick_tag),
        .pick_addr        (pick_addr),
        .pick_len_m1      (pick_len_m1),
        .pick_error       (pick_error),
        .drain_valid      (drain_valid),
        .drain_gran_valid (drain_gran_valid),
        .drain_bank0      (drain_bank0),
        .drain_row0       (drain_row0),
        .drain_bank1      (drain_bank1),
        .drain_row1       (drain_row1),
        .drain_data       (drain_data),
        .drain_index      (drain_index),
        .drain_urgent     (drain_urgent),
        .drain_grant      (drain_grant),
        .wr_done_valid    (wr_done_valid),
        .wr_done_count    (wr_done_count),
        .wr_done_index    (wr_done_index),
        .beat_valid       (beat_valid),
        .beat_hdr         (beat_hdr),
        .beat_last        (beat_last),
        .beat_data        (beat_data),
        .array_idle       (array_idle),
        .bist_active      (bist_active),
        .bist_addr        (bist_addr),
        .bist_we          (bist_we),
        .bist_re          (bist_re),
        .bist_bit         (bist_bit),
        .bist_fail        (bank_bist_fail)
    );

    // Response assembler
    rgr_rsp u_rsp (
        .clk               (clk),
        .rst               (core_rst),
        .scan_en           (scan_en),
        .beat_valid        (beat_valid),
        .beat_hdr          (beat_hdr),
        .beat_last         (beat_last),
        .beat_data         (beat_data),
        .rsp_valid         (rsp_valid),
        .rsp_ready         (rsp_ready),
        .rsp_hdr           (rsp_hdr),
        .rsp_data          (rsp_data),
        .rsp_last          (rsp_last),
        .rsp_credit_return (rsp_credit_return),
        .rsp_idle          (rsp_idle)
    );

    // Block idle, registered for BIST and status
    always @(posedge clk) begin
        if (core_rst) begin
            core_idle <= 1'b0;
        end else begin
            core_idle <= ingress_idle & sb_idle & getq_idle & putbuf_idle & array_idle & rsp_idle;
        end
    end

    // Memory BIST
    rgr_mbist u_mbist (
        .clk            (clk),
        .rst            (core_rst),
        .bist_start     (bist_start),
        .core_idle      (core_idle),
        .bist_fail      ({getq_bist_fail, putbuf_bist_fail, bank_bist_fail}),
        .bist_request   (bist_request),
        .bist_running   (bist_running),
        .bist_active    (bist_active),
        .bist_addr      (bist_addr),
        .bist_we        (bist_we),
        .bist_re        (bist_re),
        .bist_bit       (bist_bit),
        .bist_busy      (bist_busy),
        .bist_done      (bist_done),
        .bist_pass      (bist_pass),
        .bist_fail_mask (bist_fail_mask),
        .bist_ending    (bist_ending)
    );

    // Register ring
    rgr_ring u_ring (
        .clk            (clk),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .ring_clk       (ring_clk),
        .ring_rst       (ring_rst),
        .bridge_rst     (bridge_rst),
        .ring_in_valid  (ring_in_valid),
        .ring_in_resp   (ring_in_resp),
        .ring_in_write  (ring_in_write),
        .ring_in_error  (ring_in_error),
        .ring_in_hops   (ring_in_hops),
        .ring_in_addr   (ring_in_addr),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_resp  (ring_out_resp),
        .ring_out_write (ring_out_write),
        .ring_out_error (ring_out_error),
        .ring_out_hops  (ring_out_hops),
        .ring_out_addr  (ring_out_addr),
        .ring_out_data  (ring_out_data),
        .core_idle      (core_idle),
        .cnt_put        (cnt_put),
        .cnt_get        (cnt_get),
        .cnt_fence      (cnt_fence),
        .cnt_error      (cnt_error),
        .bist_start     (bist_start),
        .bist_busy      (bist_busy),
        .bist_running   (bist_running),
        .bist_done      (bist_done),
        .bist_pass      (bist_pass),
        .bist_fail_mask (bist_fail_mask),
        .bist_ending    (bist_ending)
    );

    // The scan chains are stitched in the flow, which drives scan_out
    // and connects scan_in.
    assign scan_out = 17'd0;

endmodule
