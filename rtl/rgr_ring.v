// Register ring: node on ring_clk, bridge, and the core registers

module rgr_ring (
    input         clk,
    input         rst,
    input         scan_en,
    input         ring_clk,
    input         ring_rst,
    input         bridge_rst,
    input         ring_in_valid,
    input         ring_in_resp,
    input         ring_in_write,
    input         ring_in_error,
    input  [7:0]  ring_in_hops,
    input  [7:0]  ring_in_addr,
    input  [31:0] ring_in_data,
    output        ring_out_valid,
    output        ring_out_resp,
    output        ring_out_write,
    output        ring_out_error,
    output [7:0]  ring_out_hops,
    output [7:0]  ring_out_addr,
    output [31:0] ring_out_data,
    input         core_idle,
    input         cnt_put,
    input         cnt_get,
    input         cnt_fence,
    input         cnt_error,
    output        bist_start,
    input         bist_busy,
    input         bist_running,
    input         bist_done,
    input         bist_pass,
    input  [13:0] bist_fail_mask,
    input         bist_ending
);

    wire        access_start;
    wire        access_write;
    wire [7:0]  access_addr;
    wire [31:0] access_wdata;
    wire        access_done;
    wire        response_write;
    wire [7:0]  response_addr;
    wire [31:0] response_data;
    wire        response_error;

    wire        reg_valid;
    wire        reg_write;
    wire [7:0]  reg_addr;
    wire [31:0] reg_wdata;
    wire [31:0] reg_rdata;
    wire        reg_error;
    wire        reg_ready;

    rgr_ring_node u_node (
        .clk            (ring_clk),
        .rst            (ring_rst),
        .scan_en        (scan_en),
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
        .access_start   (access_start),
        .access_write   (access_write),
        .access_addr    (access_addr),
        .access_wdata   (access_wdata),
        .access_done    (access_done),
        .response_write (response_write),
        .response_addr  (response_addr),
        .response_data  (response_data),
        .response_error (response_error)
    );

    rgr_ring_bridge u_bridge (
        .clk            (clk),
        .rst            (bridge_rst),
        .scan_en        (scan_en),
        .ring_clk       (ring_clk),
        .ring_rst       (ring_rst),
        .access_start   (access_start),
        .access_write   (access_write),
        .access_addr    (access_addr),
        .access_wdata   (access_wdata),
        .access_done    (access_done),
        .response_write (response_write),
        .response_addr  (response_addr),
        .response_data  (response_data),
        .response_error (response_error),
        .reg_valid      (reg_valid),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata),
        .reg_error      (reg_error),
        .reg_ready      (reg_ready)
    );

    rgr_regs u_regs (
        .clk            (clk),
        .rst            (rst),
        .bridge_rst     (bridge_rst),
        .scan_en        (scan_en),
        .reg_valid      (reg_valid),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata),
        .reg_error      (reg_error),
        .reg_ready      (reg_ready),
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

endmodule
