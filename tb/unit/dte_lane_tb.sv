`timescale 1ns/1ps

module dte_lane_tb;

    localparam int MAX_VECTORS = 400000;
    localparam int LATENCY = 5;
    localparam int REPORT_LIMIT = 10;

    // DUT
    logic        clk = 1'b0;
    logic        rst = 1'b1;
    logic        test_enable = 1'b0;
    logic [2:0]  cfg_op = 3'd0;
    logic [1:0]  cfg_etype = 2'd0;
    logic        in_valid = 1'b0;
    logic        in_wide = 1'b0;
    logic [63:0] in_a = 64'd0;
    logic [63:0] in_b = 64'd0;
    logic        out_valid;
    logic        out_wide;
    logic [63:0] out_data;

    dte_lane dut (
        .clk         (clk),
        .rst         (rst),
        .test_enable (test_enable),
        .cfg_op      (cfg_op),
        .cfg_etype   (cfg_etype),
        .in_valid    (in_valid),
        .in_wide     (in_wide),
        .in_a        (in_a),
        .in_b        (in_b),
        .out_valid   (out_valid),
        .out_wide    (out_wide),
        .out_data    (out_data)
    );

    always begin
        #0.428 clk = 1'b1;
        #0.427 clk = 1'b0;
    end

    // SCOREBOARD
    typedef struct {
        int          index;
        int          due;
        logic        wide;
        logic [63:0] expected;
    } pending_t;

    pending_t    pending[$];
    logic [63:0] memory [0:4*MAX_VECTORS];
    int          edge_count = 0;
    int          checked = 0;
    int          errors = 0;

    function automatic void fail(string message);
        errors++;
        if (errors <= REPORT_LIMIT)
            $display("BENCH FAIL at edge %0d: %s", edge_count, message);
    endfunction

    always @(negedge clk) begin
        pending_t    item;
        logic [63:0] control;

        if (out_valid) begin
            if (pending.size() == 0 || pending[0].due != edge_count) begin
                fail("result with no element due");
            end else begin
                item = pending.pop_front();
                control = memory[4*item.index+1];

                if (out_data !== item.expected || out_wide !== item.wide)
                    fail($sformatf("vector %0d op %0d type %0d a %h b %h: expected %h wide %b, got %h wide %b",
                                   item.index, control[2:0], control[5:4], memory[4*item.index+2],
                                   memory[4*item.index+3], item.expected, item.wide, out_data, out_wide));
                checked++;
            end
        end else if (pending.size() != 0 && pending[0].due <= edge_count) begin
            fail($sformatf("vector %0d missing", pending[0].index));
            void'(pending.pop_front());
        end
    end

    // STIMULUS
    // Inputs change on the falling edge, half a cycle after the register edge
    // that would drive them in the block.
    always @(posedge clk)
        edge_count <= edge_count + 1;

    task automatic idle_cycle();
        @(negedge clk);
        in_valid = 1'b0;
        in_wide = 1'($urandom);
        cfg_op = 3'($urandom);
        cfg_etype = 2'($urandom);
        in_a = {$urandom, $urandom};
        in_b = {$urandom, $urandom};
    endtask

    task automatic issue(int index);
        logic [63:0] control = memory[4*index+1];
        pending_t item;

        @(negedge clk);
        in_valid = 1'b1;
        in_wide = control[8];
        cfg_op = control[2:0];
        cfg_etype = control[5:4];
        in_a = memory[4*index+2];
        in_b = memory[4*index+3];
        item.index = index;
        item.due = edge_count + LATENCY;
        item.wide = control[8];
        item.expected = memory[4*index+4];
        pending.push_back(item);
    endtask

    initial begin
        #1000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

    initial begin
        string path;
        int    file;
        int    count;
        int    gaps;

        if (!$value$plusargs("vectors=%s", path))
            path = "build/lanes/lane_vectors.hex";
        file = $fopen(path, "r");
        count = 0;
        if (file != 0) begin
            $fclose(file);
            memory[0] = 64'd0;
            $readmemh(path, memory);
            count = int'(memory[0]);
        end
        if (count <= 0 || count > MAX_VECTORS) begin
            $display("BENCH FAIL no usable vectors in %s (count %0d)", path, count);
            $finish;
        end

        gaps = 0;

        // RESET WITH NOISE ON THE INPUTS
        repeat (4) begin
            @(negedge clk);
            in_valid = 1'($urandom);
            in_a = {$urandom, $urandom};
        end
        @(negedge clk);
        rst = 1'b0;
        in_valid = 1'b0;

        // VECTORS WITH RANDOM GAPS
        // A band in the middle runs with the clock gates forced open.
        for (int i = 0; i < count; i++) begin
            test_enable = i >= count / 2 && i < count / 2 + count / 8;
            while ($urandom_range(7) == 0) begin
                idle_cycle();
                gaps++;
            end
            issue(i);
        end
        repeat (LATENCY + 2) idle_cycle();
        if (pending.size() != 0)
            fail($sformatf("%0d results never came out", pending.size()));

        // RESET WITH ELEMENTS IN FLIGHT
        // The flushed elements must not come out, and the result register clears.
        issue(0);
        issue(1);
        @(negedge clk);
        rst = 1'b1;
        in_valid = 1'b0;
        pending.delete();
        @(negedge clk);
        rst = 1'b0;
        repeat (LATENCY + 2) idle_cycle();
        if (out_data !== 64'd0 || out_wide !== 1'b0)
            fail("result register not cleared by reset");

        $display("checked %0d of %0d vectors, %0d idle cycles", checked, count, gaps);
        if (errors == 0 && checked == count)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

endmodule
