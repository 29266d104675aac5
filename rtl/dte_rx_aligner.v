// Receive aligner that compacts the receive stream, reports its beats and extracts operand B.
module dte_rx_aligner #(
    parameter LANES    = 8,
    parameter RX_DEPTH = 12
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                test_enable,
    input  wire                port_close,

    input  wire [511:0]        rx_tdata,
    input  wire [63:0]         rx_tkeep,
    input  wire                rx_tlast,
    input  wire                rx_tvalid,
    output wire                rx_tready,

    input  wire                rx_start,
    input  wire                iss_valid,
    input  wire [LANES-1:0]    iss_lane_valid,
    input  wire [LANES-1:0]    iss_wide,
    input  wire                iss_end,
    input  wire                cfg_reduce,

    output reg                 rx_report_valid,
    output reg  [6:0]          rx_report_bytes,
    output reg                 rx_report_last,
    output reg  [64*LANES-1:0] opb_data,
    output reg                 rx_packet_done
);

    function integer index_width;
        input integer count;
        integer span;
        begin
            index_width = 1;
            for (span = 2; span < count; span = span * 2)
                index_width = index_width + 1;
        end
    endfunction

    localparam PTR_W   = index_width(RX_DEPTH);
    localparam COUNT_W = index_width(RX_DEPTH) + 2;
    localparam SLOTS   = RX_DEPTH / 2;

    function [PTR_W-1:0] ring_add;
        input [PTR_W-1:0] ptr;
        input [1:0]       step;
        reg   [PTR_W:0]   sum;
        begin
            sum = {1'b0, ptr} + {{(PTR_W-1){1'b0}}, step};
            if (sum >= RX_DEPTH)
                sum = sum - RX_DEPTH;
            ring_add = sum[PTR_W-1:0];
        end
    endfunction

    // Bytes up to the first zero keep bit, as a log-depth prefix AND.
    function [63:0] leading_ones;
        input [63:0] keep;
        integer stride;
        begin
            leading_ones = keep;
            for (stride = 1; stride < 64; stride = stride * 2)
                leading_ones = leading_ones & ((leading_ones << stride) | ~({64{1'b1}} << stride));
        end
    endfunction

    function [6:0] thermometer_count;
        input [63:0] mask;
        integer bit_index;
        integer start;
        begin
            thermometer_count[6] = mask[63];
            for (bit_index = 0; bit_index < 6; bit_index = bit_index + 1) begin
                thermometer_count[bit_index] = 1'b0;
                for (start = (1 << bit_index); start < 64; start = start + (2 << bit_index))
                    thermometer_count[bit_index] = thermometer_count[bit_index] | (mask[start-1] & ~mask[start+(1<<bit_index)-1]);
            end
        end
    endfunction

    genvar entry;
    integer slot;

    // RECEIVE PORT REGISTER
    reg [511:0] port_data;
    reg [63:0]  port_keep;
    reg         port_last;
    reg         port_valid;

    always @(posedge clk) begin
        port_data <= rx_tdata;
        port_keep <= rx_tkeep;
        port_last <= rx_tlast;
    end

    always @(posedge clk) begin
        if (rst)
            port_valid <= 1'b0;
        else
            port_valid <= rx_tvalid & rx_tready;
    end

    // BEAT COMPACTION
    // The open tail entry is written on every beat, and tail_data keeps a copy of it
    // so that the merge never reads the buffer.
    reg  [5:0]    tail_bytes;
    reg  [511:0]  tail_data;
    reg  [511:0]  kept_data;
    reg  [PTR_W-1:0] write_ptr;

    wire [63:0]   kept_bytes = leading_ones(port_keep);
    wire [64:0]   kept_extended = {1'b0, kept_bytes};
    wire [6:0]    beat_bytes = thermometer_count(kept_bytes);
    wire [5:0]    tail_total = tail_bytes + beat_bytes[5:0];
    wire [5:0]    full_index = 6'd63 - tail_bytes;
    wire [6:0]    spill_index = 7'd64 - {1'b0, tail_bytes};

    integer byte_index;

    always @* begin
        for (byte_index = 0; byte_index < 64; byte_index = byte_index + 1)
            kept_data[8*byte_index +: 8] = port_data[8*byte_index +: 8] & {8{kept_bytes[byte_index]}};
    end

    wire [1023:0] placed = {512'd0, kept_data} << {tail_bytes, 3'b000};
    wire [511:0]  fill_word = tail_data | placed[511:0];
    wire [511:0]  spill_word = placed[1023:512];
    wire          tail_full = kept_bytes[full_index];
    wire          tail_spill = kept_extended[spill_index];
    wire          write_spill = port_valid & tail_spill;

    reg  [1:0]    write_advance;

    always @* begin
        if (!port_valid)
            write_advance = 2'd0;
        else if (port_last)
            write_advance = tail_spill ? 2'd2 : 2'd1;
        else
            write_advance = {1'b0, tail_full};
    end

    wire [PTR_W-1:0] write_next = ring_add(write_ptr, 2'd1);

    always @(posedge clk) begin
        if (rst)
            write_ptr <= {PTR_W{1'b0}};
        else
            write_ptr <= ring_add(write_ptr, write_advance);
    end

    wire tail_clk;

    dte_clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (port_valid | rst),
        .test_enable (test_enable),
        .gated_clk   (tail_clk)
    );

    always @(posedge tail_clk) begin
        if (rst || port_last) begin
            tail_bytes <= 6'd0;
            tail_data <= 512'd0;
        end else begin
            tail_bytes <= tail_total;
            tail_data <= tail_full ? spill_word : fill_word;
        end
    end

    // BUFFER ENTRIES
    // Even and odd entries have their own write bus, so a beat can fill one entry
    // and spill into the next in the same cycle.
    wire [511:0] even_bus = write_ptr[0] ? spill_word : fill_word;
    wire [511:0] odd_bus = write_ptr[0] ? fill_word : spill_word;

    wire [512*RX_DEPTH-1:0] entry_words;
    reg  [RX_DEPTH-1:0]     entry_last;
    wire [RX_DEPTH-1:0]     entry_load;

    generate
        for (entry = 0; entry < RX_DEPTH; entry = entry + 1) begin : g_entry
            wire        entry_clk;
            reg [511:0] word;

            assign entry_load[entry] = (port_valid && write_ptr == entry) || (write_spill && write_next == entry);

            dte_clock_gate u_gate (
                .clk         (clk),
                .enable      (entry_load[entry] | rst),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= (entry % 2 == 1) ? odd_bus : even_bus;
            end

            assign entry_words[512*entry +: 512] = word;
        end
    endgenerate

    integer flag;

    always @(posedge clk) begin
        for (flag = 0; flag < RX_DEPTH; flag = flag + 1) begin
            if (entry_load[flag])
                entry_last[flag] <= port_last & ~(write_ptr == flag[PTR_W-1:0] && tail_spill);
        end
    end

    // ISSUE DELAY
    wire [3:0] issue_count;
    wire       issue_wide = |(iss_lane_valid & iss_wide);
    wire       claim_valid;
    wire       claim_wide;
    wire [3:0] claim_count;
    wire       claim_end;

    reg  [3:0] lane_sum;
    integer    issue_lane;

    always @* begin
        lane_sum = 4'd0;
        for (issue_lane = 0; issue_lane < LANES; issue_lane = issue_lane + 1)
            lane_sum = lane_sum + {3'd0, iss_lane_valid[issue_lane]};
    end

    assign issue_count = lane_sum;

    dte_pipe #(
        .WIDTH (7),
        .DEPTH (4)
    ) u_issue_delay (
        .clk (clk),
        .rst (rst),
        .d   ({iss_valid & cfg_reduce & ~iss_end, issue_wide, issue_count, iss_valid & cfg_reduce & iss_end}),
        .q   ({claim_valid, claim_wide, claim_count, claim_end})
    );

    // HEAD WINDOW
    reg  [PTR_W-1:0] read_ptr;
    reg  [3:0]       read_offset;
    reg  [511:0]     even_word;
    reg  [511:0]     odd_word;

    wire [PTR_W-1:0] read_next = ring_add(read_ptr, 2'd1);
    wire [PTR_W-2:0] even_slot = read_ptr[0] ? read_next[PTR_W-1:1] : read_ptr[PTR_W-1:1];
    wire [PTR_W-2:0] odd_slot = read_ptr[0] ? read_ptr[PTR_W-1:1] : read_next[PTR_W-1:1];

    always @* begin
        even_word = 512'd0;
        odd_word = 512'd0;
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            if (even_slot == slot[PTR_W-2:0])
                even_word = entry_words[1024*slot +: 512];
            if (odd_slot == slot[PTR_W-2:0])
                odd_word = entry_words[1024*slot+512 +: 512];
        end
    end

    wire [511:0]  head_word = read_ptr[0] ? odd_word : even_word;
    wire [511:0]  next_word = read_ptr[0] ? even_word : odd_word;
    wire [1023:0] window = {next_word, head_word} >> {read_offset, 5'd0};

    // The pointers are decoded against each entry, so that a value past the last
    // entry reads 0 instead of an unknown.
    reg           head_last;
    integer       last_entry;

    always @* begin
        head_last = 1'b0;
        for (last_entry = 0; last_entry < RX_DEPTH; last_entry = last_entry + 1)
            if (read_ptr == last_entry[PTR_W-1:0])
                head_last = entry_last[last_entry];
    end

    // OPERAND B
    wire opb_clk;

    dte_clock_gate u_opb_gate (
        .clk         (clk),
        .enable      (claim_valid | rst),
        .test_enable (test_enable),
        .gated_clk   (opb_clk)
    );

    integer lane;

    always @(posedge opb_clk) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (claim_wide)
                opb_data[64*lane +: 64] <= window[64*lane +: 64];
            else
                opb_data[64*lane +: 64] <= {32'd0, window[32*lane +: 32]};
        end
    end

    // READ POINTER AND DISCARD
    reg  [COUNT_W-1:0] closed;
    reg                discarding;
    reg                drained;
    reg                reporting;

    wire [4:0] claim_units = claim_wide ? {claim_count, 1'b0} : {1'b0, claim_count};
    wire [4:0] offset_sum = {1'b0, read_offset} + claim_units;
    wire       claim_pop = claim_valid & offset_sum[4] & ~head_last;
    wire       discard_pop = discarding && closed != {COUNT_W{1'b0}};
    wire       entry_pop = claim_pop | discard_pop;
    wire       packet_drained = discard_pop & head_last;
    wire       done_now = drained & ~reporting;

    always @(posedge clk) begin
        if (rst) begin
            read_ptr <= {PTR_W{1'b0}};
            read_offset <= 4'd0;
            closed <= {COUNT_W{1'b0}};
            discarding <= 1'b0;
            drained <= 1'b0;
            rx_packet_done <= 1'b0;
        end else begin
            if (entry_pop)
                read_ptr <= read_next;
            if (discard_pop)
                read_offset <= 4'd0;
            else if (claim_valid)
                read_offset <= offset_sum[3:0];
            closed <= closed + {{(COUNT_W-2){1'b0}}, write_advance} - {{(COUNT_W-1){1'b0}}, entry_pop};
            if (claim_end)
                discarding <= 1'b1;
            else if (packet_drained)
                discarding <= 1'b0;
            drained <= (drained & ~done_now) | packet_drained;
            rx_packet_done <= done_now;
        end
    end

    // BEAT REPORTS
    // One record a beat, reported only between rx_start and the packet's last beat.
    reg  [7:0]         record_mem [0:RX_DEPTH-1];
    reg  [PTR_W-1:0]   record_write;
    reg  [PTR_W-1:0]   record_read;
    reg  [COUNT_W-1:0] record_count;
    reg  [7:0]         record_head;
    integer            record_slot;

    always @* begin
        record_head = 8'd0;
        for (record_slot = 0; record_slot < RX_DEPTH; record_slot = record_slot + 1)
            if (record_read == record_slot[PTR_W-1:0])
                record_head = record_mem[record_slot];
    end

    wire       report_take = reporting && record_count != {COUNT_W{1'b0}};

    always @(posedge clk) begin
        if (port_valid)
            record_mem[record_write] <= {port_last, beat_bytes};
    end

    always @(posedge clk) begin
        if (rst) begin
            record_write <= {PTR_W{1'b0}};
            record_read <= {PTR_W{1'b0}};
            record_count <= {COUNT_W{1'b0}};
            reporting <= 1'b0;
            rx_report_valid <= 1'b0;
            rx_report_bytes <= 7'd0;
            rx_report_last <= 1'b0;
        end else begin
            if (port_valid)
                record_write <= ring_add(record_write, 2'd1);
            if (report_take)
                record_read <= ring_add(record_read, 2'd1);
            record_count <= record_count + {{(COUNT_W-1){1'b0}}, port_valid} - {{(COUNT_W-1){1'b0}}, report_take};
            if (rx_start)
                reporting <= 1'b1;
            else if (report_take && record_head[7])
                reporting <= 1'b0;
            rx_report_valid <= report_take;
            rx_report_bytes <= record_head[6:0];
            rx_report_last <= record_head[7];
        end
    end

    // RECEIVE READY
    // Ready is computed as if the beat it admits had already arrived, so a registered
    // ready never lets the buffer or the report queue overflow.
    reg                port_ready;

    // The port closes on the close flop itself, one edge ahead of the reset tree
    assign rx_tready = port_ready & ~port_close;

    wire [COUNT_W-1:0] entries_held = closed + {{(COUNT_W-1){1'b0}}, tail_bytes != 6'd0} + {{(COUNT_W-1){1'b0}}, port_valid} + {{(COUNT_W-1){1'b0}}, port_ready};
    wire [COUNT_W-1:0] records_held = record_count + {{(COUNT_W-1){1'b0}}, port_valid} + {{(COUNT_W-1){1'b0}}, port_ready};
    wire [COUNT_W-1:0] entry_limit = RX_DEPTH - 1 + {{(COUNT_W-1){1'b0}}, entry_pop};
    wire [COUNT_W-1:0] record_limit = RX_DEPTH - 1 + {{(COUNT_W-1){1'b0}}, report_take};

    always @(posedge clk) begin
        if (rst)
            port_ready <= 1'b0;
        else
            port_ready <= ~port_close && entries_held <= entry_limit && records_held <= record_limit;
    end

endmodule
