// Reads the displacements of the indexed working level ahead of the walk step.
module dte_walker_prefetch (
    input  wire         clk,
    input  wire         rst,
    input  wire         flush,
    input  wire         enable,
    input  wire [9:0]   restart_entry,
    input  wire [23:0]  restart_index,
    input  wire [9:0]   first,
    input  wire [23:0]  last,
    output wire [1:0]   read,
    output wire [7:0]   row_even,
    output wire [7:0]   row_odd,
    input  wire [63:0]  rdata_even,
    input  wire [63:0]  rdata_odd,
    input  wire         take,
    output wire         ready,
    output wire [31:0]  head
);

    // NEXT ENTRIES
    reg  [9:0]  entry;
    reg  [23:0] index;

    wire        entry_wrap  = (index == last);
    wire [9:0]  second      = entry_wrap ? first : entry + 10'd1;
    wire [23:0] second_index = entry_wrap ? 24'd0 : index + 24'd1;
    wire        second_wrap = (second_index== last);
    wire [9:0]  third       = second_wrap ? first : second + 10'd1;
    wire [23:0] third_index  = second_wrap ? 24'd0 : second_index+ 24'd1;

    // ISSUE
    // Space is counted before this cycle's take, so the queue and the reads in flight never exceed its four places.
    reg  [2:0]  count;
    reg  [1:0]  arrive;
    reg  [1:0]  arrive_memory;
    reg  [1:0]  arrive_high;

    wire [2:0]  room     = 3'd4 - count - {2'd0, arrive[0]} - {2'd0, arrive[1]};
    wire        read_one = enable && (room != 3'd0);
    wire        read_two = read_one && (room >= 3'd2) && (second[0] != entry[0]);

    assign read[0]  = (read_one && !entry[0]) || (read_two && !second[0]);
    assign read[1]  = (read_one && entry[0]) || (read_two && second[0]);
    assign row_even = entry[0] ? second[9:2] : entry[9:2];
    assign row_odd  = entry[0] ? entry[9:2] : second[9:2];

    always @(posedge clk) begin
        if (flush) begin
            entry <= restart_entry;
            index <= restart_index;
        end else if (read_two) begin
            entry <= third;
            index <= third_index;
        end else if (read_one) begin
            entry <= second;
            index <= second_index;
        end
    end

    always @(posedge clk) begin
        if (rst || flush)
            arrive <= 2'b00;
        else
            arrive <= {read_two, read_one};
        arrive_memory <= {second[0], entry[0]};
        arrive_high   <= {second[1], entry[1]};
    end

    // ARRIVING DISPLACEMENTS
    wire [63:0] word_first  = arrive_memory[0] ? rdata_odd : rdata_even;
    wire [63:0] word_second = arrive_memory[1] ? rdata_odd : rdata_even;
    wire [31:0] data_first  = arrive_high[0] ? word_first[63:32] : word_first[31:0];
    wire [31:0] data_second = arrive_high[1] ? word_second[63:32] : word_second[31:0];

    // QUEUE
    // Every displacement is registered before the walk step adds it to a base, so the memory's read time stays
    // off the block address. A restart waits one cycle longer for its first displacement.
    reg  [31:0] queue [0:3];
    reg  [3:0]  read_select;   // one-hot head slot
    reg  [1:0]  write_pointer;

    wire        write_first  = arrive[0];
    wire        write_second = arrive[1];
    wire [1:0]  second_slot  = write_pointer + {1'b0, write_first};
    wire        pop          = take && ready;

    assign ready = (count != 3'd0);
    assign head  = ({32{read_select[0]}} & queue[0]) | ({32{read_select[1]}} & queue[1]) |
                   ({32{read_select[2]}} & queue[2]) | ({32{read_select[3]}} & queue[3]);

    always @(posedge clk) begin
        if (rst || flush) begin
            count         <= 3'd0;
            read_select   <= 4'b0001;
            write_pointer <= 2'd0;
        end else begin
            count         <= count + {2'd0, write_first} + {2'd0, write_second} - {2'd0, pop};
            if (pop)
                read_select <= {read_select[2:0], read_select[3]};
            write_pointer <= write_pointer + {1'b0, write_first} + {1'b0, write_second};
        end
    end

    always @(posedge clk) begin
        if (write_first)
            queue[write_pointer] <= data_first;
        if (write_second)
            queue[second_slot] <= data_second;
    end

endmodule
