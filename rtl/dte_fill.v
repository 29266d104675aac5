// Host fill port, beat addressing and the eight pending fill words.
module dte_fill (
    input  wire              clk,
    input  wire              rst,
    input  wire              test_enable,
    input  wire              port_close,
    input  wire              start,

    input  wire [511:0]      fill_tdata,
    input  wire [63:0]       fill_tkeep,
    input  wire              fill_tlast,
    input  wire              fill_tvalid,
    output wire              fill_tready,

    input  wire [15:6]       fill_base,
    input  wire              fill_base_write,

    input  wire [7:0]        fill_wr_done,
    output wire [7:0]        fill_wr_valid,
    output wire [8*13-1:0]   fill_wr_word,
    output wire [8*64-1:0]   fill_wr_data,

    output wire              fill_idle,
    output wire              fill_drained,
    output wire              fill_starved,
    output reg               fill_dropped
);

    // BEAT ADDRESS
    reg        ready;
    reg        restart;      // next beat starts at the base
    reg [10:0] next_beat;    // bit 10 set past byte 65535

    wire        transfer = fill_tvalid & fill_tready;
    wire [10:0] beat_address = restart ? {1'b0, fill_base} : next_beat;

    assign fill_tready = ready & ~port_close;

    // A beat accepted in the cycle of the base write still follows the old sequence. The base
    // is read when the next beat arrives, so it may change in the same cycle as the pulse.
    always @(posedge clk) begin
        if (rst) begin
            restart   <= 1'b1;
            next_beat <= 11'd0;
        end else begin
            if (fill_base_write)
                restart <= 1'b1;
            else if (transfer)
                restart <= fill_tlast;

            if (transfer)
                next_beat <= beat_address[10] ? beat_address : beat_address + 11'd1;
        end
    end

    // WORD DECODE AT THE PORT
    reg [7:0] keep_full;
    reg [7:0] keep_any;

    integer w;

    always @* begin
        for (w = 0; w < 8; w = w + 1) begin
            keep_full[w] = &fill_tkeep[8*w +: 8];
            keep_any[w]  = |fill_tkeep[8*w +: 8];
        end
    end

    wire       past_end   = beat_address[10];
    wire [7:0] beat_write = keep_full & {8{~past_end}};
    wire       beat_drop  = |(keep_any & (~keep_full | {8{past_end}}));

    // PORT REGISTER
    // The beat is held with its decoded word writes, so the bank grants meet little logic here.
    reg         port_valid;
    reg [511:0] port_data;
    reg [7:0]   port_write;
    reg         port_drop;
    reg [9:0]   port_address;

    wire port_clk;

    dte_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (rst | transfer),
        .test_enable (test_enable),
        .gated_clk   (port_clk)
    );

    always @(posedge port_clk) begin
        port_data    <= fill_tdata;
        port_write   <= beat_write;
        port_drop    <= beat_drop;
        port_address <= beat_address[9:0];
    end

    // SKID REGISTER
    // The ready register cannot see this cycle's bank grants, so a beat that arrives behind a
    // stalled one is parked here. That keeps one beat a cycle while the banks take every word.
    reg         skid_valid;
    reg [511:0] skid_data;
    reg [7:0]   skid_write;
    reg         skid_drop;
    reg [9:0]   skid_address;

    wire head_moves;
    wire skid_load = transfer & port_valid & ~skid_valid & ~head_moves;

    wire skid_clk;

    dte_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (rst | skid_load),
        .test_enable (test_enable),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_data    <= port_data;
        skid_write   <= port_write;
        skid_drop    <= port_drop;
        skid_address <= port_address;
    end

    wire skid_valid_next = skid_load | (skid_valid & ~head_moves);
    wire port_valid_next = transfer | (port_valid & ~(head_moves & ~skid_valid));

    always @(posedge clk) begin
        if (rst) begin
            port_valid <= 1'b0;
            skid_valid <= 1'b0;
            ready      <= 1'b0;
        end else begin
            port_valid <= port_valid_next;
            skid_valid <= skid_valid_next;
            ready      <= ~skid_valid_next;
        end
    end

    // HEAD BEAT
    // The skid register is only ever full while the port register is, and it holds the older beat.
    wire         head_valid   = port_valid;
    wire [511:0] head_data    = skid_valid ? skid_data : port_data;
    wire [7:0]   head_write   = skid_valid ? skid_write : port_write;
    wire         head_drop    = skid_valid ? skid_drop : port_drop;
    wire [9:0]   head_address = skid_valid ? skid_address : port_address;

    // PENDING WORDS
    reg  [7:0] slot_valid;
    wire [7:0] slot_free = ~slot_valid | fill_wr_done;
    wire [7:0] slot_load = {8{head_moves}} & head_write;

    assign head_moves = head_valid & (&(~head_write | slot_free));

    wire [7:0] slot_valid_next = slot_load | (slot_valid & ~fill_wr_done);

    always @(posedge clk) begin
        if (rst) begin
            slot_valid   <= 8'd0;
            fill_dropped <= 1'b0;
        end else begin
            slot_valid   <= slot_valid_next;
            fill_dropped <= head_moves & head_drop;
        end
    end

    // WORDS PENDING AT THE START
    // The operation waits only for the beats and words held when it starts, a beat taken in the
    // start cycle included. Beats leave in order, so while old beats remain the head is one of
    // them, and the words it loads are old too. Beats taken later are written beside the gather.
    reg [1:0] old_beats;
    reg [7:0] old_slots;

    always @(posedge clk) begin
        if (rst) begin
            old_beats <= 2'd0;
            old_slots <= 8'd0;
        end else if (start) begin
            old_beats <= {1'b0, port_valid_next} + {1'b0, skid_valid_next};
            old_slots <= slot_valid_next;
        end else begin
            if (head_moves && old_beats != 2'd0)
                old_beats <= old_beats - 2'd1;
            old_slots <= (old_slots & ~fill_wr_done) | (slot_load & {8{old_beats != 2'd0}});
        end
    end

    assign fill_drained = (old_beats == 2'd0) & (old_slots == 8'd0);

    wire [7:0] slot_starved;

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : gen_slot
            localparam [2:0] WORD = s;

            wire slot_clk;

            dte_clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (rst | slot_load[s]),
                .test_enable (test_enable),
                .gated_clk   (slot_clk)
            );

            reg [9:0]  slot_address;
            reg [63:0] slot_data;

            always @(posedge slot_clk) begin
                slot_address <= head_address;
                slot_data    <= head_data[64*s +: 64];
            end

            assign fill_wr_word[13*s +: 13] = {slot_address, WORD};
            assign fill_wr_data[64*s +: 64] = slot_data;

            // Wait counter, stops at 16
            reg [4:0] wait_cycles;

            always @(posedge clk) begin
                if (rst | slot_load[s] | fill_wr_done[s])
                    wait_cycles <= 5'd0;
                else if (slot_valid[s] & ~wait_cycles[4])
                    wait_cycles <= wait_cycles + 5'd1;
            end

            assign slot_starved[s] = wait_cycles[4];
        end
    endgenerate

    assign fill_wr_valid = slot_valid;
    assign fill_starved  = |slot_starved;
    assign fill_idle     = ~port_valid & ~(|slot_valid);

endmodule
