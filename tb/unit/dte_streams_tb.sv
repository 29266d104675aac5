`timescale 1ns/1ps

module dte_streams_tb;

    localparam LANES        = 8;
    localparam RX_DEPTH     = 12;
    localparam RESULT_DEPTH = 24;
    localparam RX_OPS       = 80;
    localparam RESULT_OPS   = 120;

    // CLOCK, RESET AND OPTIONS
    real    period_ns = 1.0;
    int     seed = 1;
    int     rx_rate = 70;
    int     ready_rate = 60;
    bit     overcommit = 0;
    bit     full_rate = 0;
    bit     failed = 0;
    longint cycle = 0;

    reg clk = 1'b0;
    reg rst = 1'b1;
    reg port_close = 1'b1;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("rx_rate=%d", rx_rate));
        void'($value$plusargs("ready=%d", ready_rate));
        overcommit = $test$plusargs("overcommit");
        full_rate = $test$plusargs("full_rate");
        if (full_rate) begin
            rx_rate = 100;
            ready_rate = 100;
        end
        void'($urandom(seed));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // Stimulus changes a little after the edge, as from a register.
    task automatic tick();
        @(posedge clk);
        #(period_ns / 20.0);
    endtask

    task automatic fail(input string message);
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
        failed = 1;
    endtask

    // DEVICES UNDER TEST
    reg  [511:0]        rx_tdata = '0;
    reg  [63:0]         rx_tkeep = '0;
    reg                 rx_tlast = 1'b0;
    reg                 rx_tvalid = 1'b0;
    wire                rx_tready;
    reg                 rx_start = 1'b0;
    reg                 iss_valid = 1'b0;
    reg  [LANES-1:0]    iss_lane_valid = '0;
    reg  [LANES-1:0]    iss_wide = '0;
    reg                 iss_end = 1'b0;
    reg                 cfg_reduce = 1'b0;
    wire                rx_report_valid;
    wire [6:0]          rx_report_bytes;
    wire                rx_report_last;
    wire [64*LANES-1:0] opb_data;
    wire                rx_packet_done;

    dte_rx_aligner #(
        .LANES    (LANES),
        .RX_DEPTH (RX_DEPTH)
    ) u_rx (
        .clk             (clk),
        .rst             (rst),
        .test_enable     (1'b0),
        .port_close      (port_close),
        .rx_tdata        (rx_tdata),
        .rx_tkeep        (rx_tkeep),
        .rx_tlast        (rx_tlast),
        .rx_tvalid       (rx_tvalid),
        .rx_tready       (rx_tready),
        .rx_start        (rx_start),
        .iss_valid       (iss_valid),
        .iss_lane_valid  (iss_lane_valid),
        .iss_wide        (iss_wide),
        .iss_end         (iss_end),
        .cfg_reduce      (cfg_reduce),
        .rx_report_valid (rx_report_valid),
        .rx_report_bytes (rx_report_bytes),
        .rx_report_last  (rx_report_last),
        .opb_data        (opb_data),
        .rx_packet_done  (rx_packet_done)
    );

    reg  [LANES-1:0]    lane_valid = '0;
    reg  [LANES-1:0]    lane_wide = '0;
    reg  [64*LANES-1:0] lane_data = '0;
    reg                 end_valid = 1'b0;
    reg  [3:0]          end_status = '0;
    wire                pk_valid;
    wire [511:0]        pk_data;
    wire [63:0]         pk_keep;
    wire                pk_last;
    wire [511:0]        res_tdata;
    wire [63:0]         res_tkeep;
    wire                res_tlast;
    wire                res_tvalid;
    reg                 res_tready = 1'b0;
    wire                credit_return;
    wire                packet_done;

    dte_packer #(
        .LANES (LANES)
    ) u_packer (
        .clk         (clk),
        .rst         (rst),
        .test_enable (1'b0),
        .lane_valid  (lane_valid),
        .lane_wide   (lane_wide),
        .lane_data   (lane_data),
        .end_valid   (end_valid),
        .end_status  (end_status),
        .pk_valid    (pk_valid),
        .pk_data     (pk_data),
        .pk_keep     (pk_keep),
        .pk_last     (pk_last)
    );

    dte_result_buffer #(
        .RESULT_DEPTH (RESULT_DEPTH)
    ) u_result (
        .clk           (clk),
        .rst           (rst),
        .test_enable   (1'b0),
        .port_close    (port_close),
        .pk_valid      (pk_valid),
        .pk_data       (pk_data),
        .pk_keep       (pk_keep),
        .pk_last       (pk_last),
        .res_tdata     (res_tdata),
        .res_tkeep     (res_tkeep),
        .res_tlast     (res_tlast),
        .res_tvalid    (res_tvalid),
        .res_tready    (res_tready),
        .credit_return (credit_return),
        .packet_done   (packet_done)
    );

    // RECEIVE PACKETS
    byte unsigned rx_bytes[$];
    int           rx_packet_start[RX_OPS];
    int           rx_packet_length[RX_OPS];
    int           rx_element_size[RX_OPS];
    int           rx_element_count[RX_OPS];
    bit           rx_is_copy[RX_OPS];
    logic [511:0] beat_data[$];
    logic [63:0]  beat_keep[$];
    bit           beat_last[$];
    int           report_op[$];
    int           report_bytes[$];
    bit           report_last[$];
    int           rx_beat_count[RX_OPS];

    task automatic add_beat(input int op, input int start, input int count, input bit last);
        logic [511:0] data;
        logic [63:0]  keep;
        for (int j = 0; j < 16; j++)
            data[32*j +: 32] = $urandom;
        keep = {$urandom, $urandom};
        for (int j = 0; j < count; j++) begin
            data[8*j +: 8] = rx_bytes[start + j];
            keep[j] = 1'b1;
        end
        if (count < 64)
            keep[count] = 1'b0;
        beat_data.push_back(data);
        beat_keep.push_back(keep);
        beat_last.push_back(last);
        report_op.push_back(op);
        report_bytes.push_back(count);
        report_last.push_back(last);
        rx_beat_count[op]++;
    endtask

    task automatic make_rx_packet(input int op);
        int style;
        int length;
        int remaining;
        int position;
        int count;
        int mode;
        rx_is_copy[op] = !full_rate && ($urandom % 6) == 0;
        rx_element_size[op] = (full_rate || $urandom % 2) ? 8 : 4;
        case ($urandom % 5)
            0: rx_element_count[op] = 0;
            1: rx_element_count[op] = 1 + $urandom % 8;
            default: rx_element_count[op] = $urandom % 120;
        endcase
        mode = full_rate ? 9 : $urandom % 10;
        if (full_rate)
            rx_element_count[op] = 64 + $urandom % 64;
        length = rx_element_count[op] * rx_element_size[op];
        if (mode < 2)
            length = length + 1 + $urandom % 400;
        else if (mode < 4 && length > 0)
            length = $urandom % length;
        if (rx_is_copy[op])
            length = 0;
        rx_beat_count[op] = 0;
        rx_packet_start[op] = rx_bytes.size();
        rx_packet_length[op] = length;
        for (int j = 0; j < length; j++)
            rx_bytes.push_back($urandom);
        if (rx_is_copy[op])
            return;
        style = full_rate ? 0 : $urandom % 3;
        remaining = length;
        position = rx_packet_start[op];
        while (remaining > 0) begin
            case (style)
                0: count = remaining < 64 ? remaining : 64;
                1: count = $urandom % ((remaining < 64 ? remaining : 64) + 1);
                default: begin
                    count = 4 * ($urandom % 17);
                    if (count > remaining)
                        count = remaining;
                end
            endcase
            remaining = remaining - count;
            add_beat(op, position, count, remaining == 0 && ($urandom % 6) != 0);
            position = position + count;
        end
        if (length == 0 || !beat_last[beat_last.size() - 1])
            add_beat(op, position, 0, 1'b1);
    endtask

    // RECEIVE DRIVER
    int beat_index = 0;

    always @(posedge clk) begin
        if (rst) begin
            rx_tvalid <= 1'b0;
        end else begin
            if (rx_tvalid && rx_tready)
                beat_index = beat_index + 1;
            if (!rx_tvalid || rx_tready) begin
                if (beat_index < beat_data.size() && ($urandom % 100) < rx_rate) begin
                    rx_tvalid <= 1'b1;
                    rx_tdata <= beat_data[beat_index];
                    rx_tkeep <= beat_keep[beat_index];
                    rx_tlast <= beat_last[beat_index];
                end else begin
                    rx_tvalid <= 1'b0;
                    rx_tdata <= {16{$urandom}};
                end
            end
        end
    end

    // RECEIVE WALKER MODEL
    int  rx_op = 0;
    bit  rx_active = 0;
    int  rx_credit = 0;
    bit  rx_seen_last = 0;
    int  report_index = 0;
    int  packet_done_count = 0;
    bit  rx_finished = 0;
    int  claims_checked = 0;
    int  claims_spanning = 0;
    int  rx_stalls = 0;
    int  rx_offered = 0;

    longint claim_due[$];
    int     claim_lanes[$];
    int     claim_size[$];
    int     claim_position[$];

    task automatic run_rx_op(input int op);
        int claimed = 0;
        int issued = 0;
        int lanes;
        int available;
        int wait_cycles;
        rx_op = op;
        repeat ($urandom % 12) tick();
        if (rx_is_copy[op]) begin
            cfg_reduce <= 1'b0;
            for (int j = 0; j < 6; j++) begin
                tick();
                iss_valid <= 1'b1;
                iss_lane_valid <= 8'hff;
                iss_wide <= 8'hff;
            end
            tick();
            iss_lane_valid <= '0;
            iss_end <= 1'b1;
            tick();
            iss_valid <= 1'b0;
            iss_end <= 1'b0;
            repeat (30) tick();
            return;
        end
        cfg_reduce <= 1'b1;
        rx_start <= 1'b1;
        rx_active = 1;
        rx_credit = 0;
        rx_seen_last = 0;
        report_index = 0;
        tick();
        rx_start <= 1'b0;
        forever begin
            available = rx_credit - claimed;
            lanes = full_rate ? LANES : 1 + $urandom % LANES;
            if (lanes > rx_element_count[op] - issued)
                lanes = rx_element_count[op] - issued;
            if (lanes * rx_element_size[op] > available && rx_seen_last)
                lanes = available / rx_element_size[op];
            if (lanes == 0)
                break;
            if (lanes * rx_element_size[op] <= available && (full_rate || ($urandom % 4) != 0)) begin
                iss_valid <= 1'b1;
                iss_lane_valid <= (1 << lanes) - 1;
                iss_wide <= (rx_element_size[op] == 8) ? (1 << lanes) - 1 : LANES'($urandom) & ~((1 << lanes) - 1);
                claim_due.push_back(cycle + 5);
                claim_lanes.push_back(lanes);
                claim_size.push_back(rx_element_size[op]);
                claim_position.push_back(rx_packet_start[op] + claimed);
                claimed = claimed + lanes * rx_element_size[op];
                issued = issued + lanes;
            end else begin
                iss_valid <= 1'b0;
                iss_lane_valid <= '0;
            end
            tick();
        end
        iss_valid <= 1'b1;
        iss_lane_valid <= '0;
        iss_end <= 1'b1;
        tick();
        iss_valid <= 1'b0;
        iss_end <= 1'b0;
        wait_cycles = 0;
        while (packet_done_count == 0 && wait_cycles < 3000) begin
            tick();
            wait_cycles++;
        end
        if (packet_done_count != 1)
            fail($sformatf("op %0d: rx_packet_done seen %0d times", op, packet_done_count));
        if (report_index != rx_beat_count[op])
            fail($sformatf("op %0d: %0d of %0d beats reported", op, report_index, rx_beat_count[op]));
        packet_done_count = 0;
        rx_active = 0;
    endtask

    initial begin
        for (int op = 0; op < RX_OPS; op++)
            make_rx_packet(op);
        wait (!rst);
        for (int op = 0; op < RX_OPS; op++)
            run_rx_op(op);
        rx_finished = 1;
    end

    // RECEIVE MONITOR
    always @(negedge clk) begin
        if (!rst && rx_report_valid) begin
            if (!rx_active)
                fail("beat reported outside a packet");
            else if (report_op.size() == 0 || report_op[0] != rx_op)
                fail($sformatf("op %0d: extra report", rx_op));
            else begin
                if (rx_report_bytes != report_bytes[0] || rx_report_last != report_last[0])
                    fail($sformatf("op %0d beat %0d: reported %0d bytes last %0d, expected %0d last %0d", rx_op, report_index, rx_report_bytes, rx_report_last, report_bytes[0], report_last[0]));
                void'(report_op.pop_front());
                void'(report_bytes.pop_front());
                void'(report_last.pop_front());
                rx_credit = rx_credit + rx_report_bytes;
                if (rx_report_last)
                    rx_seen_last = 1;
                report_index++;
            end
        end
        if (!rst && rx_packet_done) begin
            if (!rx_active)
                fail("rx_packet_done outside a reduce");
            packet_done_count++;
        end
        if (claim_due.size() > 0 && claim_due[0] == cycle) begin
            for (int lane = 0; lane < claim_lanes[0]; lane++) begin
                logic [63:0] expected;
                expected = '0;
                for (int j = 0; j < claim_size[0]; j++)
                    expected[8*j +: 8] = rx_bytes[claim_position[0] + lane * claim_size[0] + j];
                if (opb_data[64*lane +: 64] !== expected)
                    fail($sformatf("op %0d lane %0d: opb %h, expected %h", rx_op, lane, opb_data[64*lane +: 64], expected));
            end
            if ((claim_position[0] - rx_packet_start[rx_op]) / 64 != (claim_position[0] - rx_packet_start[rx_op] + claim_lanes[0] * claim_size[0] - 1) / 64)
                claims_spanning++;
            claims_checked++;
            void'(claim_due.pop_front());
            void'(claim_lanes.pop_front());
            void'(claim_size.pop_front());
            void'(claim_position.pop_front());
        end else if (claim_due.size() > 0 && claim_due[0] < cycle) begin
            fail("claim check missed");
            void'(claim_due.pop_front());
        end
        if (port_close && rx_tready)
            fail("rx_tready high while the port is closed");
        if (rx_active && iss_valid && rx_tvalid && !rx_tready)
            rx_stalls++;
        if (rx_active && iss_valid && rx_tvalid)
            rx_offered++;
    end

    // RESULT PACKETS
    logic [LANES-1:0]    issue_valid_q[$];
    logic [LANES-1:0]    issue_wide_q[$];
    logic [64*LANES-1:0] issue_data_q[$];
    bit                  issue_end_q[$];
    logic [511:0]        expected_data[$];
    logic [63:0]         expected_keep[$];
    bit                  expected_last[$];

    task automatic make_result_packet();
        byte unsigned packet[$];
        int cycles;
        int lanes;
        logic [LANES-1:0]    valid;
        logic [LANES-1:0]    wide;
        logic [64*LANES-1:0] data;
        logic [511:0]        beat;
        logic [63:0]         keep;
        int count;
        case ($urandom % 6)
            0: cycles = 0;
            1: cycles = 1 + $urandom % 3;
            default: cycles = $urandom % 40;
        endcase
        for (int c = 0; c < cycles; c++) begin
            lanes = ($urandom % 8 == 0) ? 0 : 1 + $urandom % LANES;
            if (full_rate)
                lanes = LANES;
            valid = (1 << lanes) - 1;
            wide = LANES'($urandom);
            if (full_rate || $urandom % 3 == 0)
                wide = '1;
            else if ($urandom % 3 == 0)
                wide = '0;
            for (int j = 0; j < 2 * LANES; j++)
                data[32*j +: 32] = $urandom;
            issue_valid_q.push_back(valid);
            issue_wide_q.push_back(wide);
            issue_data_q.push_back(data);
            issue_end_q.push_back(0);
            for (int lane = 0; lane < lanes; lane++)
                for (int j = 0; j < (wide[lane] ? 8 : 4); j++)
                    packet.push_back(data[64*lane + 8*j +: 8]);
        end
        issue_valid_q.push_back('0);
        issue_wide_q.push_back('0);
        issue_data_q.push_back('0);
        issue_end_q.push_back(1);
        count = 0;
        do begin
            beat = '0;
            keep = '0;
            for (int j = 0; j < 64 && count < packet.size(); j++) begin
                beat[8*j +: 8] = packet[count];
                keep[j] = 1'b1;
                count++;
            end
            expected_data.push_back(beat);
            expected_keep.push_back(keep);
            expected_last.push_back(count == packet.size());
        end while (count < packet.size());
    endtask

    // RESULT WALKER MODEL
    // Issues reach the packer ten cycles late, as from edge 0 to edge 10.
    int                  result_credit = RESULT_DEPTH;
    int                  result_packet_bytes = 0;
    bit                  result_issued = 0;
    logic [LANES-1:0]    delay_valid[10];
    logic [LANES-1:0]    delay_wide[10];
    logic [64*LANES-1:0] delay_data[10];
    bit                  delay_end[10];
    logic [LANES-1:0]    walker_valid = '0;
    logic [LANES-1:0]    walker_wide = '0;
    logic [64*LANES-1:0] walker_data = '0;
    bit                  walker_end = 0;

    initial begin
        for (int op = 0; op < RESULT_OPS; op++)
            make_result_packet();
        for (int stage = 0; stage < 10; stage++) begin
            delay_valid[stage] = '0;
            delay_wide[stage] = '0;
            delay_data[stage] = '0;
            delay_end[stage] = 0;
        end
        wait (!rst);
        while (issue_end_q.size() > 0) begin
            int bytes;
            int need;
            tick();
            bytes = 0;
            for (int lane = 0; lane < LANES; lane++)
                if (issue_valid_q[0][lane])
                    bytes = bytes + (issue_wide_q[0][lane] ? 8 : 4);
            if (issue_end_q[0])
                need = (result_packet_bytes % 64 != 0 || result_packet_bytes == 0) ? 1 : 0;
            else
                need = (result_packet_bytes % 64 + bytes >= 64) ? 1 : 0;
            if ((result_credit >= need || overcommit) && (full_rate || ($urandom % 5) != 0)) begin
                result_credit = result_credit - need;
                result_packet_bytes = issue_end_q[0] ? 0 : result_packet_bytes + bytes;
                walker_valid <= issue_valid_q.pop_front();
                walker_wide <= issue_wide_q.pop_front();
                walker_data <= issue_data_q.pop_front();
                walker_end <= issue_end_q.pop_front();
            end else begin
                walker_valid <= '0;
                walker_wide <= LANES'($urandom);
                walker_data <= {16{$urandom}};
                walker_end <= 0;
            end
        end
        tick();
        walker_valid <= '0;
        walker_end <= 0;
        result_issued = 1;
    end

    always @(posedge clk) begin
        delay_valid[0] <= walker_valid;
        delay_wide[0] <= walker_wide;
        delay_data[0] <= walker_data;
        delay_end[0] <= walker_end;
        for (int stage = 1; stage < 10; stage++) begin
            delay_valid[stage] <= delay_valid[stage-1];
            delay_wide[stage] <= delay_wide[stage-1];
            delay_data[stage] <= delay_data[stage-1];
            delay_end[stage] <= delay_end[stage-1];
        end
    end

    always @* begin
        lane_valid = delay_valid[9];
        lane_wide = delay_wide[9];
        lane_data = delay_data[9];
        end_valid = delay_end[9];
        end_status = 4'(cycle);
    end

    // RESULT SINK
    int  beats_accepted = 0;
    int  packets_done = 0;
    int  buffer_fill = 0;
    bit  accepted_before = 0;
    bit  last_before = 0;
    int  stall_left = 0;

    always @(posedge clk) begin
        if (stall_left > 0) begin
            stall_left--;
            res_tready <= 1'b0;
        end else if (!full_rate && $urandom % 200 == 0) begin
            stall_left = 20 + $urandom % 60;
            res_tready <= 1'b0;
        end else begin
            res_tready <= ($urandom % 100) < ready_rate;
        end
    end

    always @(negedge clk) begin
        bit accepted;
        accepted = !rst && res_tvalid && res_tready;
        if (!rst) begin
            if (credit_return) begin
                result_credit++;
                if (result_credit > RESULT_DEPTH)
                    fail("credit returned beyond RESULT_DEPTH");
            end
            if (credit_return != accepted_before)
                fail("credit_return does not follow the accepted beat");
            if (packet_done != (accepted_before && last_before))
                fail("packet_done does not follow the last beat");
            if (packet_done)
                packets_done++;
        end
        if (accepted) begin
            if (expected_data.size() == 0) begin
                fail("unexpected result beat");
            end else begin
                if (res_tdata !== expected_data[0] || res_tkeep !== expected_keep[0] || res_tlast !== expected_last[0])
                    fail($sformatf("result beat %0d: keep %h last %0d, expected keep %h last %0d%s", beats_accepted, res_tkeep, res_tlast, expected_keep[0], expected_last[0], res_tdata !== expected_data[0] ? ", data differs" : ""));
                void'(expected_data.pop_front());
                void'(expected_keep.pop_front());
                void'(expected_last.pop_front());
            end
            beats_accepted++;
        end
        buffer_fill = buffer_fill + (pk_valid ? 1 : 0) - (accepted ? 1 : 0);
        assert (buffer_fill <= RESULT_DEPTH)
        else fail($sformatf("result buffer holds %0d beats, more than RESULT_DEPTH", buffer_fill));
        if (port_close && res_tvalid)
            fail("res_tvalid high while the port is closed");
        accepted_before = accepted;
        last_before = res_tlast;
    end

    // RESET, WATCHDOG AND SUMMARY
    initial begin
        repeat (4) @(posedge clk);
        port_close <= 1'b0;
        repeat (2) @(posedge clk);
        rst <= 1'b0;
    end

    initial begin
        int limit = 200000;
        while (!(rx_finished && result_issued && expected_data.size() == 0) && limit > 0 && !failed) begin
            @(posedge clk);
            limit--;
        end
        repeat (40) @(posedge clk);
        if (limit == 0)
            fail("watchdog expired");
        if (packets_done != RESULT_OPS)
            fail($sformatf("%0d result packets done, expected %0d", packets_done, RESULT_OPS));
        if (result_credit != RESULT_DEPTH && !failed)
            fail($sformatf("result credit ends at %0d", result_credit));
        if (beat_index != beat_data.size())
            fail($sformatf("%0d of %0d receive beats taken", beat_index, beat_data.size()));
        $display("receive: %0d beats, %0d claims checked, %0d across a beat; result: %0d beats, %0d packets", beat_index, claims_checked, claims_spanning, beats_accepted, packets_done);
        $display("receive stalls while claims issue: %0d of %0d offered cycles", rx_stalls, rx_offered);
        $display("FIGURE cycles %0d", cycle);
        if (failed)
            $display("BENCH FAIL");
        else
            $display("BENCH PASS");
        $finish;
    end

endmodule
