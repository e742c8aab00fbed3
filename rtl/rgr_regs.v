// Core configuration and status registers, reached from the ring bridge

module rgr_regs (
    input             clk,
    input             rst,
    input             bridge_rst,
    input             scan_en,
    input             reg_valid,
    input             reg_write,
    input      [7:0]  reg_addr,
    input      [31:0] reg_wdata,
    output reg [31:0] reg_rdata,
    output reg        reg_error,
    output reg        reg_ready,
    input             core_idle,
    input             cnt_put,
    input             cnt_get,
    input             cnt_fence,
    input             cnt_error,
    output reg        bist_start,
    input             bist_busy,
    input             bist_running,
    input             bist_done,
    input             bist_pass,
    input      [13:0] bist_fail_mask,
    input             bist_ending
);

    localparam ADDR_ID = 8'h00;
    localparam ADDR_CONTROL = 8'h01;
    localparam ADDR_STATUS = 8'h02;
    localparam ADDR_BIST_FAIL = 8'h03;
    localparam ADDR_ERROR_COUNT = 8'h04;
    localparam ADDR_PUT_COUNT = 8'h05;
    localparam ADDR_GET_COUNT = 8'h06;
    localparam ADDR_FENCE_COUNT = 8'h07;
    localparam ADDR_SCRATCH = 8'h08;

    localparam ID_VALUE = 32'h5247_5201;

    reg        segment_lost;
    reg [31:0] error_count;
    reg [31:0] put_count;
    reg [31:0] get_count;
    reg [31:0] fence_count;
    reg [31:0] scratch;

    wire control_write;
    wire status_write;
    wire scratch_write;
    wire clear_counters;
    wire error_count_clk;
    wire put_count_clk;
    wire get_count_clk;
    wire fence_count_clk;
    wire scratch_clk;

    // Out of reset
    // The bridge answers with an error while reg_ready is low, so every
    // write below is qualified with it, including the cycle after reset.
    always @(posedge clk) begin
        if (rst) begin
            reg_ready <= 1'b0;
        end else begin
            reg_ready <= 1'b1;
        end
    end

    // Write decode
    assign control_write = reg_valid & reg_ready & reg_write & (reg_addr == ADDR_CONTROL);
    assign status_write = reg_valid & reg_ready & reg_write & (reg_addr == ADDR_STATUS);
    assign scratch_write = reg_valid & reg_ready & reg_write & (reg_addr == ADDR_SCRATCH);
    assign clear_counters = control_write & reg_wdata[1];

    // Read mux
    always @(*) begin
        reg_rdata = 32'd0;
        reg_error = 1'b0;
        case (reg_addr)
            ADDR_ID: reg_rdata = ID_VALUE;
            ADDR_CONTROL: reg_rdata = 32'd0;
            ADDR_STATUS: reg_rdata = {27'd0, core_idle, segment_lost, bist_pass, bist_done, bist_busy};
            ADDR_BIST_FAIL: reg_rdata = {18'd0, bist_fail_mask};
            ADDR_ERROR_COUNT: reg_rdata = error_count;
            ADDR_PUT_COUNT: reg_rdata = put_count;
            ADDR_GET_COUNT: reg_rdata = get_count;
            ADDR_FENCE_COUNT: reg_rdata = fence_count;
            ADDR_SCRATCH: reg_rdata = scratch;
            default: reg_error = 1'b1;
        endcase
    end

    // Control
    always @(posedge clk) begin
        if (rst) begin
            bist_start <= 1'b0;
        end else begin
            bist_start <= control_write & reg_wdata[0] & ~bist_busy;
        end
    end

    // Segment lost
    // A completed run sets the bit at the edge that sets bist_done. A core
    // reset alone keeps the bit, and sets it when the march was running, which
    // bist_running still shows in the first reset cycle, up to and including
    // the last cycle of a run. The power-on clear needs both resets, so that a
    // ring reset alone leaves the bit too.
    always @(posedge clk) begin
        if (rst & bridge_rst) begin
            segment_lost <= 1'b0;
        end else if (rst) begin
            segment_lost <= segment_lost | bist_running;
        end else if (bist_ending) begin
            segment_lost <= 1'b1;
        end else if (status_write & reg_wdata[3]) begin
            segment_lost <= 1'b0;
        end
    end

    // Counters
    rgr_clock_gate u_error_count_gate (
        .clk     (clk),
        .en      (cnt_error | clear_counters | rst),
        .scan_en (scan_en),
        .gclk    (error_count_clk)
    );

    always @(posedge error_count_clk) begin
        if (rst | clear_counters) begin
            error_count <= 32'd0;
        end else begin
            error_count <= error_count + 32'd1;
        end
    end

    rgr_clock_gate u_put_count_gate (
        .clk     (clk),
        .en      (cnt_put | clear_counters | rst),
        .scan_en (scan_en),
        .gclk    (put_count_clk)
    );

    always @(posedge put_count_clk) begin
        if (rst | clear_counters) begin
            put_count <= 32'd0;
        end else begin
            put_count <= put_count + 32'd1;
        end
    end

    rgr_clock_gate u_get_count_gate (
        .clk     (clk),
        .en      (cnt_get | clear_counters | rst),
        .scan_en (scan_en),
        .gclk    (get_count_clk)
    );

    always @(posedge get_count_clk) begin
        if (rst | clear_counters) begin
            get_count <= 32'd0;
        end else begin
            get_count <= get_count + 32'd1;
        end
    end

    rgr_clock_gate u_fence_count_gate (
        .clk     (clk),
        .en      (cnt_fence | clear_counters | rst),
        .scan_en (scan_en),
        .gclk    (fence_count_clk)
    );

    always @(posedge fence_count_clk) begin
        if (rst | clear_counters) begin
            fence_count <= 32'd0;
        end else begin
            fence_count <= fence_count + 32'd1;
        end
    end

    // Scratch
    rgr_clock_gate u_scratch_gate (
        .clk     (clk),
        .en      (scratch_write | rst),
        .scan_en (scan_en),
        .gclk    (scratch_clk)
    );

    always @(posedge scratch_clk) begin
        if (rst) begin
            scratch <= 32'd0;
        end else begin
            scratch <= reg_wdata;
        end
    end

endmodule
