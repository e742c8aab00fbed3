// Request ingress. Beats land in a two-entry skid buffer so that req_ready can
// come from a flop, and the decode stage takes them from its head one a cycle.
// Puts go to the scoreboard and the put buffer, gets and fences to the
// scoreboard compare, and errors are answered or dropped here. The decode stage
// also owns the per-source queue credits and sticky error flags.
module rgr_ingress #(
    parameter SB_DEPTH = 32
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         req_valid,
    output reg          req_ready,
    input  wire         req_first,
    input  wire [27:0]  req_hdr,
    input  wire [255:0] req_data,
    input  wire         req_last,

    output reg          alloc_valid,
    output wire [3:0]   alloc_source,
    output wire [10:0]  alloc_addr,
    output wire [2:0]   alloc_len_m1,
    input  wire         sb_can_alloc,

    output reg          pbuf_wr_valid,
    output reg  [255:0] pbuf_wr_data,
    input  wire         pbuf_space_ok,

    output reg          cmd_valid,
    output reg  [1:0]   cmd_kind,
    output wire [3:0]   cmd_source,
    output wire [7:0]   cmd_tag,
    output wire [10:0]  cmd_addr,
    output wire [2:0]   cmd_len_m1,
    output reg          cmd_error,

    input  wire         q_release_valid,
    input  wire [3:0]   q_release_source,

    input  wire         bist_request,
    input  wire         bist_running,
    output wire         ingress_idle,

    output reg          cnt_put,
    output reg          cnt_get,
    output reg          cnt_fence,
    output reg          cnt_error
);

    localparam OP_GET = 2'd0;
    localparam OP_PUT = 2'd1;
    localparam OP_FENCE = 2'd2;
    localparam KIND_GET = 2'd0;
    localparam KIND_FENCE = 2'd1;
    localparam CREDITS = 5'd18;

    // Skid buffer
    reg          main_valid;
    reg          main_first;
    reg          main_last;
    reg  [27:0]  main_hdr;
    reg  [255:0] main_data;
    reg          skid_valid;
    reg          skid_first;
    reg          skid_last;
    reg  [27:0]  skid_hdr;
    reg  [255:0] skid_data;

    // Message state at the decode stage
    reg          put_active;
    reg          put_keep;
    reg  [1:0]   put_beats_left;
    reg          discard_active;

    // Message state at the port: data beats still owed by a put, and a
    // reserved-opcode message open up to its beat with req_last
    reg  [1:0]   port_put_left;
    reg          port_discard;

    wire [15:0]  credit_available;
    wire [15:0]  sticky_error;

    reg  [3:0]   decoded_source;
    reg  [7:0]   decoded_tag;
    reg  [10:0]  decoded_addr;
    reg  [2:0]   decoded_len_m1;

    wire         accept = req_valid & req_ready;

    // Header fields
    wire [1:0]   opcode = main_hdr[27:26];
    wire [3:0]   source = main_hdr[25:22];
    wire [10:0]  granule_addr = main_hdr[13:3];
    wire [2:0]   len_m1 = main_hdr[2:0];
    wire         range_error = (&granule_addr[10:3]) & (granule_addr[2:0] > ~len_m1);

    wire         is_get = opcode == OP_GET;
    wire         is_put = opcode == OP_PUT;
    wire         is_fence = opcode == OP_FENCE;
    wire         is_reserved = opcode == 2'd3;

    // Decode
    wire         expect_header = ~put_active & ~discard_active;
    wire         header_beat = main_valid & expect_header & main_first;
    wire         stray_beat = main_valid & expect_header & ~main_first;
    wire         data_beat = main_valid & put_active;
    wire         discard_beat = main_valid & discard_active;
    wire         source_has_credit = credit_available[source];

    wire         put_accept = header_beat & is_put & ~range_error & sb_can_alloc & pbuf_space_ok;
    wire         put_reject = header_beat & is_put & range_error;
    wire         query_accept = header_beat & (is_get | is_fence) & source_has_credit;
    wire         reserved_beat = header_beat & is_reserved;
    wire         pop = stray_beat | put_accept | put_reject | query_accept | reserved_beat | data_beat | discard_beat;

    wire         get_error = is_get & range_error;
    wire         data_write = data_beat & put_keep;
    wire         pbuf_load = put_accept | data_write;

    // Skid buffer control
    wire         main_load = skid_valid ? pop : accept & (~main_valid | pop);
    wire         skid_load = ~skid_valid & accept & main_valid & ~pop;
    wire         skid_valid_next = skid_valid ? ~pop : skid_load;
    // The port parses messages as the decode does, so that BIST stops the link
    // between two messages: a get or fence header, and a beat without req_first
    // where a header is expected, end their message whatever req_last says; a
    // put ends after the data beats that its length gives, and a reserved-opcode
    // message at its beat with req_last.
    wire         port_header = accept & (port_put_left == 2'd0) & ~port_discard;
    wire         port_put_header = port_header & req_first & (req_hdr[27:26] == OP_PUT);
    wire         port_reserved_header = port_header & req_first & (req_hdr[27:26] == 2'd3);
    wire [1:0]   port_put_left_next = port_put_header ? req_hdr[2:1] :
                                      (accept & (port_put_left != 2'd0)) ? port_put_left - 2'd1 :
                                      port_put_left;
    wire         port_discard_next = port_reserved_header ? ~req_last :
                                     (accept & port_discard) ? ~req_last :
                                     port_discard;
    wire         message_open_next = (port_put_left_next != 2'd0) | port_discard_next;
    wire         bist_stop = (bist_request | bist_running) & ~message_open_next;

    wire         main_clock;
    wire         skid_clock;
    wire         pbuf_clock;

    rgr_clock_gate u_main_gate (
        .clk     (clk),
        .en      (main_load | rst),
        .scan_en (scan_en),
        .gclk    (main_clock)
    );

    rgr_clock_gate u_skid_gate (
        .clk     (clk),
        .en      (skid_load | rst),
        .scan_en (scan_en),
        .gclk    (skid_clock)
    );

    rgr_clock_gate u_pbuf_gate (
        .clk     (clk),
        .en      (pbuf_load | rst),
        .scan_en (scan_en),
        .gclk    (pbuf_clock)
    );

    // Port handshake
    always @(posedge clk) begin
        if (rst) begin
            req_ready <= 1'b0;
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
            port_put_left <= 2'd0;
            port_discard <= 1'b0;
        end else begin
            req_ready <= ~skid_valid_next & ~bist_stop;
            main_valid <= skid_valid | accept | (main_valid & ~pop);
            skid_valid <= skid_valid_next;
            port_put_left <= port_put_left_next;
            port_discard <= port_discard_next;
        end
    end

    always @(posedge main_clock) begin
        if (skid_valid) begin
            main_first <= skid_first;
            main_last <= skid_last;
            main_hdr <= skid_hdr;
            main_data <= skid_data;
        end else begin
            main_first <= req_first;
            main_last <= req_last;
            main_hdr <= req_hdr;
            main_data <= req_data;
        end
    end

    always @(posedge skid_clock) begin
        skid_first <= req_first;
        skid_last <= req_last;
        skid_hdr <= req_hdr;
        skid_data <= req_data;
    end

    // Message state
    always @(posedge clk) begin
        if (rst) begin
            put_active <= 1'b0;
            put_keep <= 1'b0;
            put_beats_left <= 2'd0;
            discard_active <= 1'b0;
        end else begin
            if (put_accept | put_reject) begin
                put_active <= len_m1[2:1] != 2'd0;
                put_keep <= put_accept;
                put_beats_left <= len_m1[2:1];
            end else if (data_beat) begin
                put_active <= put_beats_left != 2'd1;
                put_beats_left <= put_beats_left - 2'd1;
            end

            if (reserved_beat) begin
                discard_active <= ~main_last;
            end else if (discard_beat & main_last) begin
                discard_active <= 1'b0;
            end
        end
    end

    // Queue credits and sticky error flags
    genvar s;
    generate
        for (s = 0; s < 16; s = s + 1) begin : g_source
            reg  [4:0] credit;
            reg        sticky;
            wire       take = query_accept & (source == s);
            wire       give = q_release_valid & (q_release_source == s);

            assign credit_available[s] = credit != 5'd0;
            assign sticky_error[s] = sticky;

            always @(posedge clk) begin
                if (rst) begin
                    credit <= CREDITS;
                    sticky <= 1'b0;
                end else begin
                    if (take & ~give) begin
                        credit <= credit - 5'd1;
                    end else if (give & ~take) begin
                        credit <= credit + 5'd1;
                    end

                    if ((put_reject | reserved_beat) & (source == s)) begin
                        sticky <= 1'b1;
                    end else if (query_accept & is_fence & (source == s)) begin
                        sticky <= 1'b0;
                    end
                end
            end
        end
    endgenerate

    // Decode register
    always @(posedge clk) begin
        if (rst) begin
            cmd_valid <= 1'b0;
            cmd_kind <= KIND_GET;
            cmd_error <= 1'b0;
            alloc_valid <= 1'b0;
            pbuf_wr_valid <= 1'b0;
            cnt_put <= 1'b0;
            cnt_get <= 1'b0;
            cnt_fence <= 1'b0;
            cnt_error <= 1'b0;
        end else begin
            cmd_valid <= query_accept;
            cmd_kind <= is_fence ? KIND_FENCE : KIND_GET;
            cmd_error <= is_fence ? sticky_error[source] : range_error;
            alloc_valid <= put_accept;
            pbuf_wr_valid <= pbuf_load;
            cnt_put <= put_accept;
            cnt_get <= query_accept & is_get & ~range_error;
            cnt_fence <= query_accept & is_fence;
            cnt_error <= put_reject | reserved_beat | (query_accept & get_error);
        end
    end

    // Header fields are shared by the command and the allocation, and are
    // only looked at while one of the two is valid, so they load every cycle.
    always @(posedge clk) begin
        decoded_source <= source;
        decoded_tag <= main_hdr[21:14];
        decoded_addr <= granule_addr;
        decoded_len_m1 <= len_m1;
    end

    always @(posedge pbuf_clock) begin
        pbuf_wr_data <= main_data;
    end

    assign cmd_source = decoded_source;
    assign cmd_tag = decoded_tag;
    assign cmd_addr = decoded_addr;
    assign cmd_len_m1 = decoded_len_m1;
    assign alloc_source = decoded_source;
    assign alloc_addr = decoded_addr;
    assign alloc_len_m1 = decoded_len_m1;

    assign ingress_idle = ~main_valid & ~skid_valid & expect_header & ~cmd_valid & ~alloc_valid & ~pbuf_wr_valid;

endmodule
