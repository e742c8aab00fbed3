// Memory BIST controller for all 14 macros.
//
// A start pulse raises bist_request, which stops the ingress, and once the
// block has been idle for 16 cycles in a row we run March C- on every macro
// at once from one address counter, one operation a cycle. The wrappers
// compare their own read data, and after the last compare has settled we
// sample their fail flags into the mask and release the ingress.

module rgr_mbist (
    input             clk,
    input             rst,
    input             bist_start,
    input             core_idle,
    input      [13:0] bist_fail,
    output reg        bist_request,
    output reg        bist_running,
    output reg        bist_active,
    output reg [7:0]  bist_addr,
    output reg        bist_we,
    output reg        bist_re,
    output reg        bist_bit,
    output            bist_busy,
    output reg        bist_done,
    output reg        bist_pass,
    output reg [13:0] bist_fail_mask,
    output            bist_ending
);

    localparam STATE_IDLE = 2'd0;
    localparam STATE_REQUEST = 2'd1;
    localparam STATE_MARCH = 2'd2;
    localparam STATE_SETTLE = 2'd3;

    localparam LAST_ELEMENT = 3'd5;

    reg [1:0]  state;
    reg [2:0]  element;
    reg        second_operation;
    reg [7:0]  address;
    reg [3:0]  wait_count;
    reg [13:0] fail_sample;

    wire two_operations;
    wire descending;
    wire next_descending;
    wire background;
    wire operation_read;
    wire operation_bit;
    wire last_address;
    wire address_done;
    wire march_done;

    // March C- elements
    // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
    assign two_operations = (element != 3'd0) & (element != LAST_ELEMENT);
    assign descending = (element == 3'd3) | (element == 3'd4);
    assign next_descending = (element == 3'd2) | (element == 3'd3);
    assign background = (element == 3'd2) | (element == 3'd4);
    assign operation_read = (element == LAST_ELEMENT) | (two_operations & ~second_operation);
    assign operation_bit = operation_read ? background : (two_operations & ~background);

    assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
    assign address_done = ~two_operations | second_operation;
    assign march_done = address_done & last_address & (element == LAST_ELEMENT);

    // Sequencer
    always @(posedge clk) begin
        if (rst) begin
            state <= STATE_IDLE;
            element <= 3'd0;
            second_operation <= 1'b0;
            address <= 8'd0;
            wait_count <= 4'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    wait_count <= 4'd0;
                    if (bist_start) begin
                        state <= STATE_REQUEST;
                    end
                end

                // A beat accepted as the request rises shows in the idle
                // flags only a few cycles later, so one idle cycle is not
                // enough to start on.
                STATE_REQUEST: begin
                    element <= 3'd0;
                    second_operation <= 1'b0;
                    address <= 8'd0;
                    if (!core_idle) begin
                        wait_count <= 4'd0;
                    end else if (wait_count == 4'd15) begin
                        wait_count <= 4'd0;
                        state <= STATE_MARCH;
                    end else begin
                        wait_count <= wait_count + 4'd1;
                    end
                end

                STATE_MARCH: begin
                    if (!address_done) begin
                        second_operation <= 1'b1;
                    end else if (march_done) begin
                        second_operation <= 1'b0;
                        state <= STATE_SETTLE;
                    end else if (last_address) begin
                        second_operation <= 1'b0;
                        element <= element + 3'd1;
                        address <= next_descending ? 8'd255 : 8'd0;
                    end else begin
                        second_operation <= 1'b0;
                        address <= descending ? address - 8'd1 : address + 8'd1;
                    end
                end

                // Wait for the last compare to reach the sampled fail flags
                STATE_SETTLE: begin
                    wait_count <= wait_count + 4'd1;
                    if (wait_count == 4'd15) begin
                        state <= STATE_IDLE;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // BIST bus source register
    always @(posedge clk) begin
        if (rst) begin
            bist_active <= 1'b0;
            bist_addr <= 8'd0;
            bist_we <= 1'b0;
            bist_re <= 1'b0;
            bist_bit <= 1'b0;
        end else begin
            bist_active <= (state == STATE_MARCH) | (state == STATE_SETTLE);
            bist_addr <= address;
            bist_we <= (state == STATE_MARCH) & ~operation_read;
            bist_re <= (state == STATE_MARCH) & operation_read;
            bist_bit <= operation_bit;
        end
    end

    // Fail flags from across the block
    always @(posedge clk) begin
        if (rst) begin
            fail_sample <= 14'd0;
        end else begin
            fail_sample <= bist_fail;
        end
    end

    // Handshake with the ingress
    always @(posedge clk) begin
        if (rst) begin
            bist_request <= 1'b0;
            bist_running <= 1'b0;
        end else begin
            if (state == STATE_IDLE && bist_start) begin
                bist_request <= 1'b1;
            end else if (state == STATE_SETTLE && wait_count == 4'd15) begin
                bist_request <= 1'b0;
            end

            if (state == STATE_REQUEST && core_idle && wait_count == 4'd15) begin
                bist_running <= 1'b1;
            end else if (state == STATE_SETTLE && wait_count == 4'd15) begin
                bist_running <= 1'b0;
            end
        end
    end

    assign bist_busy = bist_request;

    // Result
    // bist_ending is high in the last cycle of a run, so that segment_lost is
    // set at the same edge as bist_done.
    assign bist_ending = (state == STATE_SETTLE) && (wait_count == 4'd15);

    always @(posedge clk) begin
        if (rst) begin
            bist_done <= 1'b0;
            bist_pass <= 1'b0;
            bist_fail_mask <= 14'd0;
        end else begin
            if (state == STATE_IDLE && bist_start) begin
                bist_done <= 1'b0;
                bist_pass <= 1'b0;
            end else if (bist_ending) begin
                bist_done <= 1'b1;
                bist_pass <= (fail_sample == 14'd0);
                bist_fail_mask <= fail_sample;
            end
        end
    end

endmodule
