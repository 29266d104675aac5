`timescale 1ns/1ps

module taniwha_dte_tb;

    // CASE FILES
    localparam OPS_DEPTH  = 65536;
    localparam BEAT_DEPTH = 32768;

    localparam KIND_END       = 8'h00;
    localparam KIND_REG_WRITE = 8'h01;
    localparam KIND_REG_READ  = 8'h02;
    localparam KIND_FILL      = 8'h03;
    localparam KIND_OPERATION = 8'h04;
    localparam KIND_RATE      = 8'h05;
    localparam KIND_LATE      = 8'h06;
    localparam KIND_SPAN      = 8'h07;
    localparam KIND_STREAM    = 8'h08;

    // REGISTERS
    localparam ADDR_ID         = 12'h000;
    localparam ADDR_CONTROL    = 12'h001;
    localparam ADDR_STATUS     = 12'h002;
    localparam ADDR_IRQ_ENABLE = 12'h003;
    localparam ADDR_ROOT       = 12'h004;
    localparam ADDR_COUNT      = 12'h005;
    localparam ADDR_BASE       = 12'h006;
    localparam ADDR_MODE       = 12'h007;
    localparam ADDR_FILL_BASE  = 12'h008;
    localparam ADDR_ELEMENTS   = 12'h009;
    localparam ADDR_DESCRIPTOR = 12'h400;
    localparam ADDR_DISPLACE   = 12'h800;
    localparam ID_VALUE        = 32'h44544501;
    localparam STATUS_REJECTED = 32'h00000004;

    localparam RECORD_WATCHDOG = 200000;  // core cycles for one record
    localparam ACCESS_WATCHDOG = 400;     // management cycles for one register access
    localparam MGMT_PERIOD_NS  = 10.0;
    localparam REG_QUEUE       = 64;
    localparam REJECT_LIMIT    = 16;      // management cycles for an access that an operation must not hold back

    // CLOCKS AND RESETS
    reg core_clk;
    reg mgmt_clk;
    reg core_rst_n;
    reg mgmt_rst_n;

    real    period_ns;
    integer period_ps;
    real    core_high_ns;
    real    core_low_ns;
    real    mgmt_phase_ns;
    real    core_release_time;
    real    mgmt_release_time;

    // DUT PORTS
    reg  [511:0] rx_tdata;
    reg  [63:0]  rx_tkeep;
    reg          rx_tlast;
    reg          rx_tvalid;
    wire         rx_tready;
    wire [511:0] res_tdata;
    wire [63:0]  res_tkeep;
    wire         res_tlast;
    wire         res_tvalid;
    reg          res_tready;
    reg  [511:0] fill_tdata;
    reg  [63:0]  fill_tkeep;
    reg          fill_tlast;
    reg          fill_tvalid;
    wire         fill_tready;
    reg          reg_req;
    reg          reg_we;
    reg  [11:0]  reg_addr;
    reg  [31:0]  reg_wdata;
    wire [31:0]  reg_rdata;
    wire         reg_ack;
    wire         reg_irq;
    reg          scan_en;
    reg          scan_mode;
    reg  [15:0]  scan_in;
    wire [15:0]  scan_out;

    taniwha_dte dut (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .mgmt_clk    (mgmt_clk),
        .mgmt_rst_n  (mgmt_rst_n),
        .rx_tdata    (rx_tdata),
        .rx_tkeep    (rx_tkeep),
        .rx_tlast    (rx_tlast),
        .rx_tvalid   (rx_tvalid),
        .rx_tready   (rx_tready),
        .res_tdata   (res_tdata),
        .res_tkeep   (res_tkeep),
        .res_tlast   (res_tlast),
        .res_tvalid  (res_tvalid),
        .res_tready  (res_tready),
        .fill_tdata  (fill_tdata),
        .fill_tkeep  (fill_tkeep),
        .fill_tlast  (fill_tlast),
        .fill_tvalid (fill_tvalid),
        .fill_tready (fill_tready),
        .reg_req     (reg_req),
        .reg_we      (reg_we),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_rdata   (reg_rdata),
        .reg_ack     (reg_ack),
        .reg_irq     (reg_irq),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // RUN OPTIONS
    string  set_name;
    string  reset_mode;
    string  case_path;
    integer seed;
    integer late_rx;
    reg     gaps;
    reg     fill_traffic;
    reg     inject_core;
    reg     inject_mgmt;
    reg     sweep;
    reg     busy_access;
    reg     fill_rebase;

    // CASE DATA
    reg [32:0]  ops_mem  [0:OPS_DEPTH-1];   // bit 32 marks a word past the end of the file
    reg [579:0] fill_mem [0:BEAT_DEPTH-1];  // bits 579:577 read 0 for an entry of the file
    reg [579:0] rx_mem   [0:BEAT_DEPTH-1];
    reg [579:0] res_mem  [0:BEAT_DEPTH-1];

    integer op_total;
    integer workload_record;
    integer workload_beats;

    // STAGING BUFFER IMAGE
    reg [63:0] image_word  [0:8191];
    reg        image_known [0:8191];
    reg        case_word   [0:8191];  // written by some fill record of the set
    integer    background_base;

    // BENCH STATE
    integer fail_count;
    reg     run_finished;
    reg     checks_on;
    reg     core_strobe;
    reg     mgmt_strobe;
    integer core_cycle;
    integer core_low_run;
    integer core_high_run;
    integer core_last_low;
    integer mgmt_low_run;
    integer mgmt_high_run;
    integer mgmt_last_low;
    integer record_start_cycle;
    integer current_record;
    reg [31:0] rng_state;
    event   core_reset_started;
    event   mgmt_reset_started;
    integer core_resets;
    integer mgmt_resets;
    integer replays;

    // REGISTER SHADOWS
    reg [31:0] live_reg  [0:15];  // what the core holds now, as far as the bench knows
    reg [31:0] snap_reg  [0:15];  // case values at the start of the group
    reg [31:0] case_reg  [0:15];  // case values written so far

    // RECEIVE MODEL
    reg     rx_active;
    reg     rx_fire;
    integer rx_next;
    integer rx_stop;
    integer rx_wait;
    integer rx_taken;
    reg     rx_reopen_check;
    integer rx_reopen_cycle;

    // FILL MODEL
    reg     fill_active;
    reg     fill_fire;
    reg     fill_from_case;
    integer fill_next;
    integer fill_stop;
    integer fill_taken;
    integer fill_beat;          // beat index within the packet on the port
    integer fill_packet_base;
    integer fill_packet_beats;
    reg     fill_background;
    reg     fill_reopen_check;
    integer fill_reopen_cycle;
    reg     fill_force_last;    // tlast on the last beat sent, for a packet split by FILL_BASE writes
    reg     fill_drop_beat;     // the next beat keeps half of word 0 only, so it is dropped
    integer fill_interval;      // core cycles from one beat taken to the next offered
    integer fill_wait;
    reg     fill_paced;         // no random gaps

    // RESULT MODEL
    reg     res_expecting;
    integer res_next;
    integer res_stop;
    integer res_taken;
    integer res_lasts;
    reg     res_hold;
    real    res_first_time;
    real    res_last_time;
    integer res_first_cycle;
    integer res_last_cycle;
    integer res_offer_cycle;    // first edge with res_tvalid high in the operation, -1 before
    integer res_offer_taken;    // fill beats taken by then

    // INJECTION
    integer inject_point;   // 0 none, 1 mid receive packet, 2 mid result packet, 3 mid fill, 4 mid register access
    reg     inject_to_core;
    reg     inject_to_mgmt;
    reg     op_started;
    reg     core_in_reset;
    reg     core_reset_hit;
    reg     mgmt_in_reset;
    reg     replay_pending;
    integer group_rx_start;
    integer group_rx_count;
    reg     rx_prestarted;
    reg     status_sticky_unknown;
    reg [3:0] points_used;     // injection points met so far, in the order of inject_point

    // REGISTER PORT DRIVER
    reg         queue_we      [0:REG_QUEUE-1];
    reg  [11:0] queue_addr    [0:REG_QUEUE-1];
    reg  [31:0] queue_wdata   [0:REG_QUEUE-1];
    reg         queue_drop    [0:REG_QUEUE-1];  // dropped, not retried, if the management reset cuts it
    reg         queue_check   [0:REG_QUEUE-1];  // read checked against queue_expect
    reg  [31:0] queue_expect  [0:REG_QUEUE-1];
    reg  [31:0] queue_rdata   [0:REG_QUEUE-1];
    reg         queue_acked   [0:REG_QUEUE-1];
    integer     queue_head;
    integer     queue_tail;
    reg         access_active;
    integer     access_cycle;
    integer     access_length;
    reg         ack_before;
    integer     queue_length  [0:REG_QUEUE-1];
    integer     queue_begin   [0:REG_QUEUE-1];  // core edges counted at the access's first management edge
    reg         queue_irq     [0:REG_QUEUE-1];  // may change the interrupt level
    integer     access_gap;
    reg         reg_inject_armed;
    integer     reg_inject_cycle;
    reg         reg_inject_core;
    reg         reg_inject_mgmt;
    reg         reg_inject_counting;
    integer     reg_inject_count;
    integer     accesses_done;
    reg         irq_enable_live;

    // DIRECTED ACCESSES
    integer     busy_ops;
    integer     rebased_fills;
    integer     early_from;        // REG_WRITE records of ROOT to MODE after early_from and before early_to
    integer     rate_floor;        // elements per 1000 cycles that the next operation must reach, 0 for none
    integer     next_late;         // receive delay of the next operation in core cycles, -1 for the run's own
    reg         span_check;        // the next operation must match the span of the one before
    integer     last_span;         // core cycles from the first to the last result beat, -1 before any
    integer     early_to;          // were written during the previous operation
    reg         early_valid [0:3];
    reg  [31:0] early_value [0:3];
    integer     drop_reset_delay;  // core cycles from a dropped beat to the core reset, -1 when none is due
    reg         stream_armed;      // the next operation starts inside a fill stream
    integer     stream_first;
    integer     stream_packets;
    integer     stream_beats;      // beats in each packet
    integer     stream_interval;
    integer     stream_lead;       // core cycles from the stream's start to the START write
    integer     stream_bound;      // core cycles from the START access to the first result beat

    // INTERRUPT AND READ DATA MONITORS
    reg         rdata_cleared;     // a management reset has cleared reg_rdata and no read has completed since
    reg         irq_done_live;
    reg         irq_known;
    integer     irq_settle;
    integer     irq_writes_pending;
    reg         op_running;

    // CHECKERS
    wire    stream_check_on = checks_on && core_rst_n && !core_in_reset;
    integer rx_stream_errors;
    integer fill_stream_errors;
    integer res_stream_errors;

    dte_tb_axis_check #(.NAME("rx")) u_rx_check (
        .strobe (core_strobe),
        .enable (stream_check_on),
        .tvalid (rx_tvalid),
        .tready (rx_tready),
        .tdata  (rx_tdata),
        .tkeep  (rx_tkeep),
        .tlast  (rx_tlast),
        .errors (rx_stream_errors)
    );

    dte_tb_axis_check #(.NAME("fill")) u_fill_check (
        .strobe (core_strobe),
        .enable (stream_check_on),
        .tvalid (fill_tvalid),
        .tready (fill_tready),
        .tdata  (fill_tdata),
        .tkeep  (fill_tkeep),
        .tlast  (fill_tlast),
        .errors (fill_stream_errors)
    );

    dte_tb_axis_check #(.NAME("res")) u_res_check (
        .strobe (core_strobe),
        .enable (stream_check_on),
        .tvalid (res_tvalid),
        .tready (res_tready),
        .tdata  (res_tdata),
        .tkeep  (res_tkeep),
        .tlast  (res_tlast),
        .errors (res_stream_errors)
    );

    // REPORTING
    task automatic fail(input string message);
        fail_count = fail_count + 1;
        $display("BENCH FAIL %0.3f ns: %0s", $realtime, message);
        if (fail_count >= 10)
            finish_run();
    endtask

    // The caller must not run on, because the simulator ends only after the current time step.
    task automatic finish_run();
        integer total;
        if (run_finished)
            forever
                #1000.0;
        run_finished = 1'b1;
        total = fail_count + rx_stream_errors + fill_stream_errors + res_stream_errors;
        $display("FIGURE cycles %0d", core_cycle);
        $display("run: %0d core resets, %0d management resets, %0d replays, %0d register accesses",
                 core_resets, mgmt_resets, replays, accesses_done);
        if (total == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d failures", total);
        $finish;
        forever
            #1000.0;
    endtask

    function automatic [31:0] random_word();
        rng_state = rng_state ^ (rng_state << 13);
        rng_state = rng_state ^ (rng_state >> 17);
        rng_state = rng_state ^ (rng_state << 5);
        random_word = rng_state;
    endfunction

    function automatic [63:0] keep_mask_bits(input integer bytes);
        keep_mask_bits = (bytes >= 64) ? {64{1'b1}} : ((64'd1 << bytes) - 64'd1);
    endfunction

    function automatic [511:0] byte_mask(input [63:0] keep);
        integer j;
        byte_mask = 512'd0;
        for (j = 0; j < 64; j = j + 1)
            byte_mask[8*j +: 8] = {8{keep[j]}};
    endfunction

    function automatic string reset_name(input reg core, input reg mgmt);
        if (core && mgmt)
            reset_name = "core and management reset";
        else if (core)
            reset_name = "core reset";
        else
            reset_name = "management reset";
    endfunction

    function automatic reg entry_missing(input [579:0] entry);
        entry_missing = (entry[579:577] != 3'b000);
    endfunction

    // CLOCK GENERATORS
    task automatic run_core_clock();
        forever begin
            #(core_low_ns);
            core_clk = 1'b1;
            #(core_high_ns);
            core_clk = 1'b0;
        end
    endtask

    task automatic run_mgmt_clock();
        #(mgmt_phase_ns);
        forever begin
            mgmt_clk = 1'b1;
            #(MGMT_PERIOD_NS / 2.0);
            mgmt_clk = 1'b0;
            #(MGMT_PERIOD_NS / 2.0);
        end
    endtask

    // RESET PULSES
    // Assertion is done by the caller; these processes release after exactly eight cycles.
    task automatic run_core_reset_release();
        forever begin
            @(core_reset_started);
            #(8.0 * period_ns);
            core_rst_n = 1'b1;
        end
    endtask

    task automatic run_mgmt_reset_release();
        forever begin
            @(mgmt_reset_started);
            #(8.0 * MGMT_PERIOD_NS);
            mgmt_rst_n = 1'b1;
        end
    endtask

    task automatic assert_core_reset();
        if (core_rst_n) begin
            core_rst_n = 1'b0;
            core_release_time = $realtime + 8.0 * period_ns;
            -> core_reset_started;
            post_access(1'b0, ADDR_ID, 32'd0, 1'b0, 1'b1, ID_VALUE);
        end
    endtask

    task automatic assert_mgmt_reset();
        if (mgmt_rst_n) begin
            mgmt_rst_n = 1'b0;
            mgmt_release_time = $realtime + 8.0 * MGMT_PERIOD_NS;
            -> mgmt_reset_started;
            post_access(1'b0, ADDR_ID, 32'd0, 1'b0, 1'b1, ID_VALUE);
        end
    endtask

    // EDGE COUNTERS
    task automatic run_core_edges();
        forever begin
            @(posedge core_clk);
            core_cycle = core_cycle + 1;
            if (!core_rst_n) begin
                core_low_run = core_low_run + 1;
                core_high_run = 0;
            end else begin
                if (core_low_run > 0)
                    core_last_low = core_low_run;
                core_low_run = 0;
                core_high_run = core_high_run + 1;
            end
            if (core_cycle - record_start_cycle > RECORD_WATCHDOG) begin
                fail($sformatf("watchdog: record at word %0d took over %0d cycles", current_record, RECORD_WATCHDOG));
                finish_run();
            end
        end
    endtask

    task automatic run_mgmt_edges();
        forever begin
            @(posedge mgmt_clk);
            if (access_active && access_cycle == 0)
                queue_begin[queue_head % REG_QUEUE] = core_cycle;
            if (!mgmt_rst_n) begin
                mgmt_low_run = mgmt_low_run + 1;
                mgmt_high_run = 0;
            end else begin
                if (mgmt_low_run > 0)
                    mgmt_last_low = mgmt_low_run;
                mgmt_low_run = 0;
                mgmt_high_run = mgmt_high_run + 1;
            end
        end
    endtask

    // Ports close from the third edge of a reset, after a two-flop synchronizer and the close flop.
    function automatic reg core_port_closed();
        core_port_closed = core_low_run >= 3 || (core_last_low >= 3 && core_high_run >= 1 && core_high_run <= 2);
    endfunction

    function automatic reg mgmt_port_closed();
        mgmt_port_closed = mgmt_low_run >= 3 || (mgmt_last_low >= 3 && mgmt_high_run >= 1 && mgmt_high_run <= 2);
    endfunction

    // STAGING BUFFER IMAGE UPDATE
    task automatic image_fill_beat(input integer base, input [63:0] keep, input [511:0] data);
        integer w;
        integer address;
        for (w = 0; w < 8; w = w + 1) begin
            address = base + 8 * w;
            if (keep[8*w +: 8] == 8'hFF && address + 7 <= 65535) begin
                image_word[address / 8] = data[64*w +: 64];
                image_known[address / 8] = 1'b1;
            end
        end
    endtask

    // A generated beat rewrites words of the set with the value they hold, and fills others freely.
    task automatic make_generated_beat(input integer base, output [63:0] keep, output [511:0] data);
        integer w;
        integer address;
        keep = 64'd0;
        data = 512'd0;
        for (w = 0; w < 8; w = w + 1) begin
            address = base + 8 * w;
            if (address + 7 <= 65535) begin
                if (!case_word[address / 8]) begin
                    keep[8*w +: 8] = 8'hFF;
                    data[64*w +: 64] = {random_word(), random_word()};
                end else if (image_known[address / 8]) begin
                    keep[8*w +: 8] = 8'hFF;
                    data[64*w +: 64] = image_word[address / 8];
                end
            end
        end
    endtask

    // CORE DOMAIN: DRIVE AT THE FALLING EDGE, SAMPLE 1 PS LATER
    task automatic run_core_tick();
        forever begin
            @(negedge core_clk);
            core_drive();
            #0.001;
            core_sample();
            core_strobe = 1'b1;
            #0.001;
            core_strobe = 1'b0;
        end
    endtask

    task automatic drop_core_models();
        integer i;
        if (fill_active && fill_from_case)
            for (i = fill_packet_base / 8; i < fill_packet_base / 8 + 8 * fill_packet_beats && i < 8192; i = i + 1)
                image_known[i] = 1'b0;
        rx_active = 1'b0;
        rx_fire = 1'b0;
        fill_active = 1'b0;
        fill_fire = 1'b0;
        fill_background = 1'b0;
        fill_beat = 0;
        fill_wait = 0;
        res_expecting = 1'b0;
        rx_tvalid = 1'b0;
        fill_tvalid = 1'b0;
        res_tready = 1'b0;
        for (i = 0; i < 16; i = i + 1)
            live_reg[i] = 32'd0;
        irq_enable_live = 1'b0;
        irq_done_live = 1'b0;
        irq_known = 1'b1;
        op_running = 1'b0;
        irq_wait(8);
    endtask

    task automatic irq_wait(input integer cycles);
        if (irq_settle < cycles)
            irq_settle = cycles;
    endtask

    task automatic core_drive();
        reg     releasing;
        reg [63:0]  keep;
        reg [511:0] data;

        if (rx_fire)
            rx_tvalid = 1'b0;
        if (fill_fire)
            fill_tvalid = 1'b0;
        rx_fire = 1'b0;
        fill_fire = 1'b0;

        releasing = 1'b0;
        if (!core_rst_n) begin
            if (!core_in_reset) begin
                core_in_reset = 1'b1;
                core_resets = core_resets + 1;
                core_reset_hit = 1'b1;
                drop_core_models();
            end
            releasing = (core_release_time <= $realtime + core_high_ns);
        end else begin
            core_in_reset = 1'b0;
        end

        // first cycle after the release: one fill beat, and the receive packet of an interrupted reduce
        if (releasing) begin
            make_generated_beat(0, keep, data);
            fill_active = 1'b1;
            fill_from_case = 1'b0;
            fill_packet_base = 0;
            fill_packet_beats = 1;
            fill_taken = 0;
            fill_stop = 1;
            fill_tdata = data;
            fill_tkeep = keep;
            fill_tlast = 1'b1;
            fill_tvalid = 1'b1;
            fill_reopen_check = 1'b1;
            fill_reopen_cycle = core_cycle;
            if (replay_pending && group_rx_count > 0) begin
                rx_active = 1'b1;
                rx_next = group_rx_start;
                rx_stop = group_rx_start + group_rx_count;
                rx_wait = 0;
                rx_taken = 0;
                rx_prestarted = 1'b1;
                rx_tdata = rx_mem[rx_next][511:0];
                rx_tkeep = rx_mem[rx_next][575:512];
                rx_tlast = rx_mem[rx_next][576];
                rx_tvalid = 1'b1;
                rx_reopen_check = 1'b1;
                rx_reopen_cycle = core_cycle;
            end
            res_tready = 1'b1;
            return;
        end
        if (!core_rst_n)
            return;

        // receive
        if (!rx_tvalid) begin
            if (rx_active && rx_next < rx_stop) begin
                if (rx_wait > 0)
                    rx_wait = rx_wait - 1;
                else if (!gaps || random_word() % 4 != 0) begin
                    rx_tdata = rx_mem[rx_next][511:0];
                    rx_tkeep = rx_mem[rx_next][575:512];
                    rx_tlast = rx_mem[rx_next][576];
                    rx_tvalid = 1'b1;
                end
            end
        end

        // fill
        if (fill_wait > 0)
            fill_wait = fill_wait - 1;
        else if (!fill_tvalid && fill_active && fill_taken < fill_stop && (fill_paced || !gaps || random_word() % 4 != 0)) begin
            if (fill_drop_beat) begin
                fill_tdata = {16{random_word()}};
                fill_tkeep = 64'h000000000000000F;
                fill_tlast = 1'b1;
            end else if (fill_from_case) begin
                fill_tdata = fill_mem[fill_next][511:0];
                fill_tkeep = fill_mem[fill_next][575:512];
                fill_tlast = fill_mem[fill_next][576] | (fill_force_last && fill_taken == fill_stop - 1);
            end else begin
                make_generated_beat(fill_packet_base + 64 * fill_beat, keep, data);
                fill_tdata = data;
                fill_tkeep = keep;
                fill_tlast = (fill_taken == fill_stop - 1);
            end
            fill_tvalid = 1'b1;
        end

        // result
        if (res_hold)
            res_tready = 1'b0;
        else if (gaps)
            res_tready = (random_word() % 8) < 5;
        else
            res_tready = 1'b1;
    endtask

    task automatic core_sample();
        reg [63:0] keep;
        reg [579:0] expected;
        integer bytes;

        if (checks_on) begin
            assert (!$isunknown({rx_tready, fill_tready, res_tvalid})) else
                fail("X on a core port handshake output");
            if (res_tvalid)
                assert (!$isunknown({res_tdata, res_tkeep, res_tlast})) else
                    fail("X on the result port while res_tvalid");
        end
        assert (!(core_port_closed() && (rx_tready || fill_tready || res_tvalid))) else
            fail($sformatf("core port open while closed by reset (rx_tready %0d, fill_tready %0d, res_tvalid %0d)",
                           rx_tready, fill_tready, res_tvalid));

        // result beat rules
        if (checks_on && core_rst_n && res_tvalid) begin
            keep = res_tkeep;
            assert ((keep & (keep + 64'd1)) == 64'd0) else
                fail($sformatf("res_tkeep %h not contiguous from byte 0", keep));
            assert ((res_tdata & ~byte_mask(keep)) == 512'd0) else
                fail("res_tdata byte outside res_tkeep not zero");
            assert (res_tlast || keep == {64{1'b1}}) else
                fail("result beat without res_tlast is not full");
        end

        if (res_tvalid && res_expecting && res_offer_cycle < 0) begin
            res_offer_cycle = core_cycle;
            res_offer_taken = fill_taken;
        end

        // result transfer
        if (res_tvalid && res_tready && !core_in_reset && checks_on) begin
            if (!res_expecting || res_next >= res_stop) begin
                fail($sformatf("result beat not expected (record at word %0d)", current_record));
            end else begin
                expected = res_mem[res_next];
                if (res_tdata !== expected[511:0] || res_tkeep !== expected[575:512] || res_tlast !== expected[576]) begin
                    fail($sformatf("result beat %0d of record at word %0d differs: last %0d keep %h, expected last %0d keep %h",
                                   res_taken, current_record, res_tlast, res_tkeep, expected[576], expected[575:512]));
                    for (bytes = 0; bytes < 8; bytes = bytes + 1)
                        if (res_tdata[64*bytes +: 64] !== expected[64*bytes +: 64])
                            $display("  word %0d: got %h expected %h", bytes, res_tdata[64*bytes +: 64], expected[64*bytes +: 64]);
                end
                if (res_taken == 0) begin
                    res_first_time = $realtime;
                    res_first_cycle = core_cycle;
                end
                res_last_time = $realtime;
                res_last_cycle = core_cycle;
                res_next = res_next + 1;
                res_taken = res_taken + 1;
                if (res_tlast)
                    res_lasts = res_lasts + 1;
            end
        end

        // receive transfer at the coming edge
        rx_fire = rx_tvalid && rx_tready;
        if (rx_fire) begin
            rx_next = rx_next + 1;
            rx_taken = rx_taken + 1;
            rx_reopen_check = 1'b0;
            if (rx_next >= rx_stop)
                rx_active = 1'b0;
        end
        if (rx_reopen_check && core_cycle - rx_reopen_cycle >= 7) begin
            fail("receive beat offered at the core reset release not taken by the eighth edge");
            rx_reopen_check = 1'b0;
        end

        // fill transfer at the coming edge
        fill_fire = fill_tvalid && fill_tready;
        if (fill_fire && fill_drop_beat) begin
            fill_drop_beat = 1'b0;
            drop_reset_delay = drop_reset_delay + 1;
        end
        if (fill_fire) begin
            image_fill_beat((live_reg[ADDR_FILL_BASE] & 32'hFFC0) + 64 * fill_beat, fill_tkeep, fill_tdata);
            fill_taken = fill_taken + 1;
            fill_wait = fill_interval - 1;
            fill_reopen_check = 1'b0;
            if (fill_from_case)
                fill_next = fill_next + 1;
            fill_beat = fill_tlast ? 0 : fill_beat + 1;
            if (fill_taken >= fill_stop) begin
                if (fill_background) begin
                    fill_taken = 0;
                end else begin
                    fill_active = 1'b0;
                end
            end
        end
        if (fill_reopen_check && core_cycle - fill_reopen_cycle >= 7) begin
            fail("fill beat offered at the core reset release not taken by the eighth edge");
            fill_reopen_check = 1'b0;
        end

        // core reset a set number of cycles after a dropped beat
        if (drop_reset_delay > 0 && !fill_drop_beat && core_rst_n) begin
            drop_reset_delay = drop_reset_delay - 1;
            if (drop_reset_delay == 0) begin
                drop_reset_delay = -1;
                assert_core_reset();
                core_in_reset = 1'b1;
                core_resets = core_resets + 1;
                core_reset_hit = 1'b1;
                drop_core_models();
            end
        end

        // mid-traffic injection
        if (inject_point != 0 && core_rst_n && mgmt_rst_n) begin
            if ((inject_point == 1 && op_started && rx_active && rx_taken >= (rx_stop - group_rx_start + 1) / 2) ||
                (inject_point == 2 && op_started && res_expecting && res_taken >= (res_stop - res_next + res_taken + 1) / 2 &&
                 res_next < res_stop) ||
                (inject_point == 3 && fill_active && fill_from_case && fill_taken >= (fill_stop + 1) / 2)) begin
                $display("%0s %0s, record at word %0d", reset_name(inject_to_core, inject_to_mgmt),
                         inject_point == 1 ? "mid receive packet" : inject_point == 2 ? "mid result packet" : "mid fill",
                         current_record);
                inject_point = 0;
                if (inject_to_mgmt)
                    assert_mgmt_reset();
                if (inject_to_core) begin
                    replay_pending = 1'b1;
                    assert_core_reset();
                    core_in_reset = 1'b1;
                    core_resets = core_resets + 1;
                    core_reset_hit = 1'b1;
                    drop_core_models();
                end
            end
        end
    endtask

    // MANAGEMENT DOMAIN
    task automatic run_mgmt_tick();
        forever begin
            @(negedge mgmt_clk);
            #0.001;
            mgmt_step();
            mgmt_strobe = 1'b1;
            #0.001;
            mgmt_strobe = 1'b0;
        end
    endtask

    task automatic post_access(input reg we, input [11:0] addr, input [31:0] wdata, input reg drop,
                               input reg check, input [31:0] expect_value);
        integer slot;
        slot = queue_tail % REG_QUEUE;
        queue_we[slot] = we;
        queue_addr[slot] = addr;
        queue_wdata[slot] = wdata;
        queue_drop[slot] = drop;
        queue_check[slot] = check;
        queue_expect[slot] = expect_value;
        queue_acked[slot] = 1'b0;
        queue_irq[slot] = we && ((addr == ADDR_STATUS && wdata[1]) || addr == ADDR_IRQ_ENABLE ||
                                 (addr == ADDR_CONTROL && wdata[0]));
        if (queue_irq[slot])
            irq_writes_pending = irq_writes_pending + 1;
        queue_tail = queue_tail + 1;
    endtask

    task automatic complete_access(input reg acked);
        integer slot;
        slot = queue_head % REG_QUEUE;
        queue_acked[slot] = acked;
        queue_rdata[slot] = acked ? reg_rdata : 32'd0;
        queue_length[slot] = access_cycle;
        if (queue_irq[slot]) begin
            irq_writes_pending = irq_writes_pending - 1;
            irq_wait(6);
            if (!acked)
                irq_known = 1'b0;
        end
        if (acked) begin
            accesses_done = accesses_done + 1;
            if (queue_we[slot] && queue_addr[slot] < 12'h010) begin
                live_reg[queue_addr[slot] & 12'hF] = queue_wdata[slot];
                if (queue_addr[slot] == ADDR_IRQ_ENABLE)
                    irq_enable_live = queue_wdata[slot][0];
                if (queue_addr[slot] == ADDR_STATUS && queue_wdata[slot][1])
                    irq_done_live = 1'b0;
                if (queue_addr[slot] == ADDR_FILL_BASE)
                    fill_beat = 0;
            end
            if (queue_check[slot] && reg_rdata !== queue_expect[slot])
                fail($sformatf("read of 0x%03h returned %h, expected %h", queue_addr[slot], reg_rdata, queue_expect[slot]));
        end
        queue_head = queue_head + 1;
        access_active = 1'b0;
    endtask

    task automatic mgmt_step();
        reg releasing;
        integer slot;

        if (checks_on) begin
            assert (!$isunknown({reg_ack, reg_irq})) else
                fail("X on reg_ack or reg_irq");
            if (reg_ack)
                assert (!$isunknown(reg_rdata)) else
                    fail("X on reg_rdata while reg_ack");
        end
        assert (!(mgmt_port_closed() && (reg_ack || reg_irq))) else
            fail("reg_ack or reg_irq high while the management reset holds the port");

        // reg_rdata reads 0 from a management reset until a read completes
        if (!mgmt_rst_n && mgmt_low_run >= 7)
            rdata_cleared = 1'b1;
        if (reg_ack && access_active && !queue_we[queue_head % REG_QUEUE])
            rdata_cleared = 1'b0;
        if (rdata_cleared && reg_rdata !== 32'd0) begin
            fail($sformatf("reg_rdata %h after a management reset, before any read completed", reg_rdata));
            rdata_cleared = 1'b0;
        end

        // interrupt level, while the bench knows DONE and IRQ_ENABLE.DONE
        if (!mgmt_rst_n || mgmt_port_closed())
            irq_wait(8);
        else if (irq_settle > 0)
            irq_settle = irq_settle - 1;
        else if (checks_on && irq_known && irq_writes_pending == 0 && !op_running && reg_irq !== (irq_done_live & irq_enable_live)) begin
            fail($sformatf("reg_irq %0d with DONE %0d and IRQ_ENABLE.DONE %0d", reg_irq, irq_done_live, irq_enable_live));
            irq_known = 1'b0;
        end

        // acknowledge
        if (reg_ack && checks_on) begin
            assert (!ack_before) else
                fail("reg_ack high for more than one cycle");
            if (access_active)
                complete_access(1'b1);
            else
                assert (!mgmt_rst_n && mgmt_low_run <= 2) else
                    fail("reg_ack without a pending request");
        end
        ack_before = reg_ack;

        // swept or armed reset inside an access
        if (reg_inject_counting) begin
            if (reg_inject_count == reg_inject_cycle) begin
                if (reg_inject_mgmt)
                    assert_mgmt_reset();
                if (reg_inject_core) begin
                    replay_pending = !sweep;
                    assert_core_reset();
                end
                reg_inject_counting = 1'b0;
            end
            reg_inject_count = reg_inject_count + 1;
        end

        // management reset cuts the access
        releasing = 1'b0;
        if (!mgmt_rst_n) begin
            if (!mgmt_in_reset) begin
                mgmt_in_reset = 1'b1;
                mgmt_resets = mgmt_resets + 1;
            end
            if (access_active) begin
                slot = queue_head % REG_QUEUE;
                if (queue_drop[slot])
                    complete_access(1'b0);
                else
                    access_active = 1'b0;
            end
            reg_req = 1'b0;
            releasing = (mgmt_release_time <= $realtime + MGMT_PERIOD_NS / 2.0);
        end else begin
            mgmt_in_reset = 1'b0;
        end

        // next access
        if (!access_active) begin
            if (access_gap > 0)
                access_gap = access_gap - 1;
            if ((mgmt_rst_n || releasing) && queue_head < queue_tail && access_gap == 0) begin
                slot = queue_head % REG_QUEUE;
                reg_req = 1'b1;
                reg_we = queue_we[slot];
                reg_addr = queue_addr[slot];
                reg_wdata = queue_wdata[slot];
                access_active = 1'b1;
                access_cycle = 0;
                if (reg_inject_armed && queue_addr[slot] != ADDR_CONTROL) begin
                    reg_inject_armed = 1'b0;
                    reg_inject_counting = 1'b1;
                    reg_inject_count = 1;
                    if (reg_inject_cycle == 0) begin
                        if (reg_inject_mgmt)
                            assert_mgmt_reset();
                        if (reg_inject_core)
                            assert_core_reset();
                        reg_inject_counting = 1'b0;
                        if (reg_inject_mgmt) begin
                            if (queue_drop[slot])
                                complete_access(1'b0);
                            else
                                access_active = 1'b0;
                            reg_req = 1'b0;
                        end
                    end
                end
                if (gaps)
                    access_gap = random_word() % 3;
            end else begin
                reg_req = 1'b0;
                reg_we = 1'b0;
                reg_addr = 12'd0;
                reg_wdata = 32'd0;
            end
        end else begin
            access_cycle = access_cycle + 1;
            access_length = access_cycle;
            if (access_cycle > ACCESS_WATCHDOG) begin
                fail($sformatf("no reg_ack for the access to 0x%03h", reg_addr));
                finish_run();
            end
        end
    endtask

    // REGISTER ACCESS TASKS FOR THE SEQUENCE
    task automatic wait_queue_empty();
        while (queue_head < queue_tail)
            @(posedge mgmt_clk);
    endtask

    task automatic reg_write(input [11:0] addr, input [31:0] data);
        while (queue_tail - queue_head >= REG_QUEUE - 8)
            @(posedge mgmt_clk);
        post_access(1'b1, addr, data, 1'b0, 1'b0, 32'd0);
    endtask

    task automatic reg_read(input [11:0] addr, output [31:0] data, output reg acked);
        integer ticket;
        ticket = queue_tail;
        post_access(1'b0, addr, 32'd0, 1'b0, 1'b0, 32'd0);
        while (queue_head <= ticket)
            @(posedge mgmt_clk);
        data = queue_rdata[ticket % REG_QUEUE];
        acked = queue_acked[ticket % REG_QUEUE];
    endtask

    task automatic reg_access(input reg we, input [11:0] addr, input [31:0] wdata,
                              output [31:0] data, output integer length);
        integer ticket;
        ticket = queue_tail;
        post_access(we, addr, wdata, 1'b0, 1'b0, 32'd0);
        while (queue_head <= ticket)
            @(posedge mgmt_clk);
        data = queue_rdata[ticket % REG_QUEUE];
        length = queue_length[ticket % REG_QUEUE];
    endtask

    task automatic reg_access_dropped(input reg we, input [11:0] addr, input [31:0] wdata,
                                      output [31:0] data, output reg acked);
        integer ticket;
        ticket = queue_tail;
        post_access(we, addr, wdata, 1'b1, 1'b0, 32'd0);
        while (queue_head <= ticket)
            @(posedge mgmt_clk);
        data = queue_rdata[ticket % REG_QUEUE];
        acked = queue_acked[ticket % REG_QUEUE];
    endtask

    task automatic wait_core_cycles(input integer cycles);
        integer i;
        for (i = 0; i < cycles; i = i + 1)
            @(posedge core_clk);
    endtask

    task automatic wait_resets_over();
        while (!core_rst_n || !mgmt_rst_n || core_in_reset)
            @(posedge core_clk);
        wait_core_cycles(8);
    endtask

    // CASE FILE LOADING AND CHECKS
    task automatic load_stream(input string name, output integer present);
        integer handle;
        case_path = $sformatf("tests/cases/%0s/%0s.hex", set_name, name);
        handle = $fopen(case_path, "r");
        present = (handle != 0);
        if (handle != 0) begin
            $fclose(handle);
            if (name == "fill")
                $readmemh(case_path, fill_mem);
            else if (name == "rx")
                $readmemh(case_path, rx_mem);
            else
                $readmemh(case_path, res_mem);
        end
    endtask

    task automatic check_packet(input string name, input integer first, input integer count, input integer record);
        integer i;
        reg [579:0] entry;
        for (i = first; i < first + count; i = i + 1) begin
            if (i >= BEAT_DEPTH) begin
                fail($sformatf("case files: %0s.hex needs more than %0d entries", name, BEAT_DEPTH));
                finish_run();
            end
            if (name == "fill")
                entry = fill_mem[i];
            else if (name == "rx")
                entry = rx_mem[i];
            else
                entry = res_mem[i];
            if (entry_missing(entry)) begin
                fail($sformatf("case files: %0s.hex has no entry %0d for record at word %0d", name, i, record));
                finish_run();
            end
            if (entry[576] != (i == first + count - 1))
                fail($sformatf("case files: %0s.hex entry %0d of record at word %0d has tlast %0d", name, i, record, entry[576]));
        end
    endtask

    task automatic scan_cases();
        integer record;
        integer words;
        integer fill_cursor;
        integer rx_cursor;
        integer res_cursor;
        integer fill_base;
        integer beat;
        integer w;
        integer address;
        integer block;
        integer best;
        integer best_count;
        integer count;
        reg [31:0] header;

        record = 0;
        fill_cursor = 0;
        rx_cursor = 0;
        res_cursor = 0;
        fill_base = 0;
        op_total = 0;
        workload_record = -1;
        workload_beats = 0;
        forever begin
            if (record >= OPS_DEPTH || ops_mem[record][32]) begin
                fail($sformatf("case files: ops.hex ends without an END record (word %0d)", record));
                finish_run();
            end
            header = ops_mem[record][31:0];
            words = header[23:0];
            if (header[31:24] == KIND_END)
                break;
            if (record + words >= OPS_DEPTH || ops_mem[record + words][32]) begin
                fail($sformatf("case files: record at word %0d runs past the end of ops.hex", record));
                finish_run();
            end
            if (header[31:24] == KIND_REG_WRITE && words >= 2 && ops_mem[record + 1][11:0] == ADDR_FILL_BASE)
                fill_base = ops_mem[record + 2][15:0] & 16'hFFC0;
            if (header[31:24] == KIND_FILL) begin
                check_packet("fill", fill_cursor, ops_mem[record + 1][31:0], record);
                for (beat = 0; beat < ops_mem[record + 1][31:0]; beat = beat + 1)
                    for (w = 0; w < 8; w = w + 1) begin
                        address = fill_base + 64 * beat + 8 * w;
                        if (fill_mem[fill_cursor + beat][512 + 8*w +: 8] == 8'hFF && address + 7 <= 65535)
                            case_word[address / 8] = 1'b1;
                    end
                fill_cursor = fill_cursor + ops_mem[record + 1][31:0];
            end
            if (header[31:24] == KIND_STREAM && (words != 5 || ops_mem[record + 3][31:0] < 1)) begin
                fail($sformatf("case files: STREAM record at word %0d needs five words and an interval of 1 or more", record));
                finish_run();
            end
            if (header[31:24] == KIND_STREAM)
                for (count = 0; count < ops_mem[record + 1][31:0]; count = count + 1) begin
                    check_packet("fill", fill_cursor, ops_mem[record + 2][31:0], record);
                    for (beat = 0; beat < ops_mem[record + 2][31:0]; beat = beat + 1)
                        for (w = 0; w < 8; w = w + 1) begin
                            address = fill_base + 64 * beat + 8 * w;
                            if (fill_mem[fill_cursor + beat][512 + 8*w +: 8] == 8'hFF && address + 7 <= 65535)
                                case_word[address / 8] = 1'b1;
                        end
                    fill_cursor = fill_cursor + ops_mem[record + 2][31:0];
                end
            if (header[31:24] == KIND_OPERATION) begin
                check_packet("rx", rx_cursor, ops_mem[record + 1][31:0], record);
                check_packet("res", res_cursor, ops_mem[record + 2][31:0], record);
                if (ops_mem[record + 2][31:0] > workload_beats) begin
                    workload_beats = ops_mem[record + 2][31:0];
                    workload_record = record;
                end
                rx_cursor = rx_cursor + ops_mem[record + 1][31:0];
                res_cursor = res_cursor + ops_mem[record + 2][31:0];
                op_total = op_total + 1;
            end
            record = record + 1 + words;
        end

        // background fill region: the highest 1 KiB block with the fewest words of the set
        best = 0;
        best_count = 129;
        for (block = 63; block >= 0; block = block - 1) begin
            count = 0;
            for (w = 0; w < 128; w = w + 1)
                count = count + case_word[block * 128 + w];
            if (count < best_count) begin
                best_count = count;
                best = block;
            end
        end
        background_base = best * 1024;
        $display("set %0s: %0d words, %0d operations, %0d fill beats, %0d receive beats, %0d result beats",
                 set_name, record, op_total, fill_cursor, rx_cursor, res_cursor);
    endtask

    // RECORDS
    task automatic send_fill(input integer first, input integer beats, input reg force_last);
        fill_from_case = 1'b1;
        fill_force_last = force_last;
        fill_next = first;
        fill_stop = beats;
        fill_taken = 0;
        fill_packet_base = live_reg[ADDR_FILL_BASE] & 32'hFFC0;
        fill_packet_beats = beats;
        fill_active = 1'b1;
        while (fill_active && !core_reset_hit)
            @(posedge core_clk);
        fill_force_last = 1'b0;
    endtask

    task automatic do_fill(input integer first, input integer beats);
        integer base;
        wait_queue_empty();
        if (core_reset_hit)
            return;
        base = live_reg[ADDR_FILL_BASE] & 32'hFFC0;
        if (!fill_rebase || beats < 3 || base + 64 * beats > 65536) begin
            send_fill(first, beats, 1'b0);
            return;
        end

        // Beat 0, then FILL_BASE moved inside the packet so that beats 2 onwards land where the
        // case put them, then beat 1 alone. A base write that does not act leaves beats misplaced.
        send_fill(first, 1, 1'b0);
        reg_write(ADDR_FILL_BASE, base + 128);
        wait_queue_empty();
        send_fill(first + 2, beats - 2, 1'b0);
        reg_write(ADDR_FILL_BASE, base + 64);
        wait_queue_empty();
        send_fill(first + 1, 1, 1'b1);
        reg_write(ADDR_FILL_BASE, base);
        wait_queue_empty();
        rebased_fills = rebased_fills + 1;
    endtask

    task automatic start_background_fill();
        while (fill_active)
            @(posedge core_clk);
        fill_from_case = 1'b0;
        fill_stop = 16;
        fill_taken = 0;
        fill_packet_base = background_base;
        fill_packet_beats = 16;
        fill_background = 1'b1;
        fill_active = 1'b1;
    endtask

    task automatic stop_background_fill();
        fill_background = 1'b0;
        while (fill_active && !core_reset_hit)
            @(posedge core_clk);
    endtask

    task automatic do_operation(input integer record, input integer rx_first, input integer res_first);
        integer n_rx;
        integer n_res;
        integer error_code;
        integer elements;
        integer polls;
        integer ticket;
        integer late;
        integer span;
        integer start_cycle;
        integer latency;
        integer stream_start;
        reg [31:0] status;
        reg [31:0] value;
        reg acked;
        reg busy;
        reg rx_posted;
        reg [11:0] descriptor_addr;
        reg [11:0] displacement_addr;
        reg [31:0] old_descriptor;
        reg [31:0] old_displacement;

        n_rx = ops_mem[record + 1][31:0];
        n_res = ops_mem[record + 2][31:0];
        error_code = ops_mem[record + 3][31:0];
        elements = ops_mem[record + 4][31:0];
        wait_queue_empty();
        if (core_reset_hit)
            return;

        res_next = res_first;
        res_stop = res_first + n_res;
        res_taken = 0;
        res_lasts = 0;
        res_expecting = 1'b1;
        op_started = 1'b0;
        res_hold = (inject_to_core || inject_to_mgmt) && inject_point != 0;
        late = next_late >= 0 ? next_late : late_rx;
        next_late = -1;
        rx_posted = rx_prestarted || n_rx == 0;
        if (!rx_prestarted)
            rx_taken = 0;
        if (!rx_posted && late == 0 && !res_hold) begin
            rx_posted = 1'b1;
            rx_next = rx_first;
            rx_stop = rx_first + n_rx;
            rx_taken = 0;
            rx_wait = 0;
            rx_active = 1'b1;
        end
        if (fill_traffic && !stream_armed)
            reg_write(ADDR_FILL_BASE, background_base);

        // window words that the accesses during the operation aim at, read while idle
        if (busy_access) begin
            res_hold = 1'b1;
            descriptor_addr = ADDR_DESCRIPTOR + 4 * case_reg[ADDR_ROOT][7:0] + busy_ops % 4;
            displacement_addr = ADDR_DISPLACE + (busy_ops * 101) % 1024;
            reg_read(descriptor_addr, old_descriptor, acked);
            reg_read(displacement_addr, old_displacement, acked);
        end

        // fill stream, with the START a set number of cycles into it
        if (stream_armed) begin
            fill_from_case = 1'b1;
            fill_next = stream_first;
            fill_stop = stream_packets * stream_beats;
            fill_taken = 0;
            fill_packet_base = live_reg[ADDR_FILL_BASE] & 32'hFFC0;
            fill_packet_beats = stream_beats;
            fill_interval = stream_interval;
            fill_paced = 1'b1;
            fill_active = (fill_stop > 0);
            stream_start = core_cycle;
            wait_core_cycles(stream_lead);
        end

        // start
        op_running = 1'b1;
        res_offer_cycle = -1;
        ticket = queue_tail;
        reg_write(ADDR_CONTROL, 32'd1);
        while (queue_head <= ticket && !core_reset_hit)
            @(posedge mgmt_clk);
        if (core_reset_hit)
            return;
        start_cycle = queue_begin[ticket % REG_QUEUE];
        op_started = 1'b1;
        res_hold = busy_access;
        if (!rx_posted) begin
            rx_next = rx_first;
            rx_stop = rx_first + n_rx;
            rx_taken = 0;
            rx_wait = late;
            rx_active = 1'b1;
        end
        if (fill_traffic && !stream_armed)
            start_background_fill();
        if (busy_access) begin
            busy_sequence(record, descriptor_addr, displacement_addr, old_descriptor, old_displacement);
            res_hold = 1'b0;
        end

        // wait for the end
        busy = 1'b1;
        polls = 0;
        while (busy) begin
            reg_read(ADDR_STATUS, status, acked);
            if (core_reset_hit)
                return;
            busy = status[0];
            polls = polls + 1;
        end
        op_running = 1'b0;
        irq_done_live = status[1];
        irq_known = 1'b1;
        irq_wait(4);
        if (stream_armed) begin
            while (fill_active && !core_reset_hit)
                @(posedge core_clk);
            if (fill_stop > 0)
                $display("record at word %0d: %0d fill beats taken in %0d cycles", record, fill_taken, core_cycle - stream_start);
            fill_interval = 1;
            fill_paced = 1'b0;
        end else if (fill_traffic) begin
            stop_background_fill();
            reg_write(ADDR_FILL_BASE, case_reg[ADDR_FILL_BASE]);
        end

        // outcome
        assert (!rx_active && rx_taken == n_rx) else
            fail($sformatf("record at word %0d: %0d of %0d receive beats taken when BUSY fell", record, rx_taken, n_rx));
        assert (res_taken == n_res) else
            fail($sformatf("record at word %0d: %0d of %0d result beats when BUSY fell", record, res_taken, n_res));
        assert (res_lasts == 1) else
            fail($sformatf("record at word %0d: %0d res_tlast beats in the operation", record, res_lasts));
        assert (status[11:8] == error_code[3:0]) else
            fail($sformatf("record at word %0d: STATUS.ERROR %0d, expected %0d", record, status[11:8], error_code));
        assert (status[1]) else
            fail($sformatf("record at word %0d: STATUS.DONE not set after the operation", record));
        reg_read(ADDR_ELEMENTS, value, acked);
        if (core_reset_hit)
            return;
        assert (value == elements) else
            fail($sformatf("record at word %0d: ELEMENTS %0d, expected %0d", record, value, elements));

        // first result beat after a START inside a fill stream
        if (stream_armed) begin
            latency = res_offer_cycle - start_cycle;
            $display("record at word %0d: START %0d cycles into %0d fill beats, one every %0d cycles, first result beat %0d cycles after the START access began, %0d beats taken by then",
                     record, stream_lead, stream_packets * stream_beats, stream_interval, latency, res_offer_taken);
            if (res_offer_cycle < 0)
                fail($sformatf("record at word %0d: no result beat after a START inside a fill stream", record));
            else if (latency > stream_bound)
                fail($sformatf("record at word %0d: first result beat %0d cycles after the START access began, over the bound of %0d, with %0d of %0d fill beats taken",
                               record, latency, stream_bound, res_offer_taken, stream_packets * stream_beats));
            stream_armed = 1'b0;
        end

        // nothing rejected since the last clear, and the rejected window writes left no trace
        if (busy_access) begin
            assert (!status[2]) else
                fail($sformatf("record at word %0d: STATUS.REJECTED set after the operation", record));
            reg_read(descriptor_addr, value, acked);
            assert (value == old_descriptor) else
                fail($sformatf("record at word %0d: descriptor window word 0x%03h is %h after a write while BUSY, was %h",
                               record, descriptor_addr, value, old_descriptor));
            reg_read(displacement_addr, value, acked);
            assert (value == old_displacement) else
                fail($sformatf("record at word %0d: displacement window word 0x%03h is %h after a write while BUSY, was %h",
                               record, displacement_addr, value, old_displacement));
            busy_ops = busy_ops + 1;
        end

        // interrupt follows DONE and IRQ_ENABLE.DONE
        repeat (4)
            @(posedge mgmt_clk);
        if (mgmt_rst_n && !mgmt_in_reset && mgmt_high_run > 4)
            assert (reg_irq == irq_enable_live) else
                fail($sformatf("record at word %0d: reg_irq %0d with DONE set and IRQ_ENABLE.DONE %0d", record, reg_irq, irq_enable_live));

        res_expecting = 1'b0;
        rx_prestarted = 1'b0;
        $display("operation at word %0d: %0d receive beats, %0d result beats, error %0d, %0d elements, %0d cycles first to last beat",
                 record, n_rx, n_res, error_code, elements, res_last_cycle - res_first_cycle);
        if (set_name == "rates" && n_res > 0)
            $display("FIGURE rate_op%0d_elements_per_cycle %0.3f", op_index(record),
                     elements * 1.0 / (res_last_cycle - res_first_cycle + 1));
        if (rate_floor > 0 && n_res > 0 && elements * 1000.0 < rate_floor * (res_last_cycle - res_first_cycle + 1.0))
            fail($sformatf("record at word %0d: %0.3f elements a cycle, below the floor of %0.3f", record,
                           elements * 1.0 / (res_last_cycle - res_first_cycle + 1), rate_floor / 1000.0));
        rate_floor = 0;
        span = res_last_cycle - res_first_cycle;
        if (span_check && (n_res == 0 || last_span < 0))
            fail($sformatf("record at word %0d: no span to compare with", record));
        else if (span_check && span != last_span)
            fail($sformatf("record at word %0d: %0d cycles first to last result beat, the operation before took %0d",
                           record, span, last_span));
        span_check = 1'b0;
        last_span = n_res > 0 ? span : -1;
        if (set_name == "workload" && record == workload_record) begin
            if (n_res < 2 || res_last_time <= res_first_time)
                fail("workload: the long operation has fewer than two result beats");
            else
                $display("FIGURE throughput_gbps %0.2f", (n_res - 1) * 64.0 / (res_last_time - res_first_time));
        end
    endtask

    function automatic integer op_index(input integer record);
        integer scan;
        integer count;
        scan = 0;
        count = 0;
        while (scan < record) begin
            if (ops_mem[scan][31:24] == KIND_OPERATION)
                count = count + 1;
            scan = scan + 1 + ops_mem[scan][23:0];
        end
        op_index = count;
    endfunction

    // ACCESSES WHILE BUSY
    // The result stream is held low throughout, so every access lands while the operation runs.
    task automatic busy_status(input integer record, input reg rejected, input string after);
        reg [31:0] status;
        reg acked;
        reg_read(ADDR_STATUS, status, acked);
        assert (status[2:0] == {rejected, 2'b01}) else
            fail($sformatf("record at word %0d: STATUS %h after %0s, expected BUSY set, DONE clear and REJECTED %0d",
                           record, status, after, rejected));
    endtask

    task automatic rejected_access(input integer record, input reg we, input [11:0] addr, input [31:0] wdata,
                                   input string name);
        reg [31:0] value;
        integer length;
        reg_access(we, addr, wdata, value, length);
        assert (we || value == 32'd0) else
            fail($sformatf("record at word %0d: %0s while BUSY returned %h, expected 0", record, name, value));
        assert (length <= REJECT_LIMIT) else
            fail($sformatf("record at word %0d: %0s while BUSY took %0d management cycles", record, name, length));
        busy_status(record, 1'b1, name);
        reg_write(ADDR_STATUS, STATUS_REJECTED);
    endtask

    // ROOT to MODE of the next operation, unless a record reads them or starts anything first
    task automatic plan_early_config(input integer record);
        integer scan;
        integer index;
        reg [11:0] addr;
        reg found;
        reg usable;

        for (index = 0; index < 4; index = index + 1)
            early_valid[index] = 1'b0;
        early_from = record;
        early_to = record;
        scan = record + 1 + ops_mem[record][23:0];
        found = 1'b0;
        usable = 1'b1;
        while (!found && usable) begin
            addr = ops_mem[scan + 1][11:0];
            case (ops_mem[scan][31:24])
                KIND_OPERATION:
                    found = 1'b1;
                KIND_REG_WRITE:
                    if (addr >= ADDR_ROOT && addr <= ADDR_MODE) begin
                        early_valid[addr - ADDR_ROOT] = 1'b1;
                        early_value[addr - ADDR_ROOT] = ops_mem[scan + 2][31:0];
                    end else if (addr == ADDR_CONTROL) begin
                        usable = 1'b0;
                    end
                KIND_REG_READ:
                    usable = !(addr >= ADDR_ROOT && addr <= ADDR_MODE);
                KIND_END:
                    usable = 1'b0;
                default: ;
            endcase
            if (!found)
                scan = scan + 1 + ops_mem[scan][23:0];
        end
        if (usable)
            early_to = scan;
        else
            for (index = 0; index < 4; index = index + 1)
                early_valid[index] = 1'b0;
    endtask

    task automatic busy_sequence(input integer record, input [11:0] descriptor_addr, input [11:0] displacement_addr,
                                 input [31:0] old_descriptor, input [31:0] old_displacement);
        reg [31:0] value;
        reg [31:0] mask;
        reg acked;
        integer index;

        reg_write(ADDR_STATUS, STATUS_REJECTED);
        busy_status(record, 1'b0, "REJECTED was cleared");
        rejected_access(record, 1'b0, descriptor_addr, 32'd0, "descriptor window read");
        rejected_access(record, 1'b1, displacement_addr, ~old_displacement, "displacement window write");
        rejected_access(record, 1'b1, descriptor_addr, ~old_descriptor, "descriptor window write");
        rejected_access(record, 1'b0, displacement_addr, 32'd0, "displacement window read");
        rejected_access(record, 1'b1, ADDR_CONTROL, 32'd1, "START");

        // parameters of the next operation, which the running one must not pick up
        plan_early_config(record);
        for (index = 0; index < 4; index = index + 1)
            if (early_valid[index])
                reg_write(ADDR_ROOT + index, early_value[index]);
        for (index = 0; index < 4; index = index + 1)
            if (early_valid[index]) begin
                case (index)
                    0: mask = 32'h000000FF;
                    1: mask = 32'h00FFFFFF;
                    2: mask = 32'hFFFFFFFF;
                    default: mask = 32'h00000037;
                endcase
                reg_read(ADDR_ROOT + index, value, acked);
                assert (value == (early_value[index] & mask)) else
                    fail($sformatf("record at word %0d: register 0x%03h written while BUSY reads %h, expected %h",
                                   record, ADDR_ROOT + index, value, early_value[index] & mask));
            end
        busy_status(record, 1'b0, "the parameter writes");
    endtask

    // CORE RESET RIGHT AFTER A DROPPED FILL WORD
    task automatic run_drop_resets();
        reg [31:0] value;
        reg acked;
        integer delay;

        for (delay = 1; delay <= 8; delay = delay + 1) begin
            reg_write(ADDR_STATUS, 32'h0000000E);
            wait_queue_empty();
            current_record = -1;
            record_start_cycle = core_cycle;
            drop_reset_delay = delay;
            fill_drop_beat = 1'b1;
            fill_from_case = 1'b0;
            fill_taken = 0;
            fill_stop = 1;
            fill_active = 1'b1;
            while (!core_reset_hit)
                @(posedge core_clk);
            wait_resets_over();
            wait_queue_empty();
            while (fill_active)
                @(posedge core_clk);
            core_reset_hit = 1'b0;
            reg_read(ADDR_STATUS, value, acked);
            assert (value == 32'd0) else
                fail($sformatf("STATUS %h after a core reset %0d cycles after a dropped fill word, expected 0", value, delay));
        end
        $display("core reset after a dropped fill word: 8 delays checked");
    endtask

    // RESET SWEEP ACROSS ONE REGISTER ACCESS
    task automatic sweep_access(input integer kind, input integer cycle, input reg write);
        reg [31:0] earlier;
        reg [31:0] after;
        reg [31:0] value;
        reg [31:0] swept;
        reg acked;
        reg ok;

        earlier = 32'h10 + cycle + 16 * kind;
        swept = 32'hA0 + cycle + 16 * kind;
        reg_write(ADDR_ROOT, earlier);
        wait_queue_empty();
        reg_inject_cycle = cycle;
        reg_inject_core = (kind != 1);
        reg_inject_mgmt = (kind != 0);
        reg_inject_armed = 1'b1;
        reg_access_dropped(write, ADDR_ROOT, swept, value, acked);
        wait_resets_over();
        core_reset_hit = 1'b0;
        while (fill_active)
            @(posedge core_clk);

        if (kind == 0)
            assert (acked) else
                fail($sformatf("sweep core reset at cycle %0d: access got no reg_ack", cycle));
        if (kind == 0 && !write)
            assert (value == earlier || value == 32'd0) else
                fail($sformatf("sweep core reset at cycle %0d: ROOT read %h, expected %h or 0", cycle, value, earlier));
        reg_read(ADDR_ROOT, after, acked);
        case (kind)
            0: ok = write ? (after == swept || after == 0) : (after == 0);
            1: ok = write ? (after == swept || after == earlier) : (after == earlier);
            default: ok = write ? (after == swept || after == 0) : (after == 0);
        endcase
        assert (ok) else
            fail($sformatf("sweep %0s reset at cycle %0d of a %0s: ROOT %h afterwards (earlier %h, written %h)",
                           kind == 0 ? "core" : kind == 1 ? "management" : "both", cycle, write ? "write" : "read",
                           after, earlier, swept));
    endtask

    task automatic run_sweep();
        reg [31:0] value;
        reg acked;
        integer length;
        integer kind;
        integer cycle;

        reg_write(ADDR_ROOT, 32'h5A);
        reg_read(ADDR_ROOT, value, acked);
        length = access_length;
        $display("sweep: register access of %0d management cycles, reset asserted in cycles 0 to %0d", length, length + 1);
        for (kind = 0; kind < 3; kind = kind + 1)
            for (cycle = 0; cycle <= length + 1; cycle = cycle + 1) begin
                sweep_access(kind, cycle, 1'b0);
                sweep_access(kind, cycle, 1'b1);
            end
        reg_write(ADDR_ROOT, 32'd0);
        wait_queue_empty();
        record_start_cycle = core_cycle;
    endtask

    // SEQUENCE
    task automatic begin_group(input integer record, input integer fill_cursor, input integer rx_cursor,
                               input integer res_cursor, input integer group_index);
        integer scan;
        integer i;
        reg has_fill;
        reg has_write;
        reg [3:0] possible;

        for (i = 0; i < 16; i = i + 1)
            snap_reg[i] = case_reg[i];
        group_rx_start = rx_cursor;
        group_rx_count = 0;
        has_fill = 1'b0;
        has_write = 1'b0;
        scan = record;
        while (scan < OPS_DEPTH && ops_mem[scan][31:24] != KIND_END) begin
            if (ops_mem[scan][31:24] == KIND_FILL && ops_mem[scan + 1][31:0] >= 2)
                has_fill = 1'b1;
            if (ops_mem[scan][31:24] == KIND_REG_WRITE)
                has_write = 1'b1;
            if (ops_mem[scan][31:24] == KIND_OPERATION) begin
                group_rx_count = ops_mem[scan + 1][31:0];
                break;
            end
            scan = scan + 1 + ops_mem[scan][23:0];
        end

        // a point not used yet comes first, fill before the others because few groups fill, then the points rotate
        inject_point = 0;
        if ((inject_core || inject_mgmt) && ops_mem[scan][31:24] == KIND_OPERATION) begin
            possible[0] = group_rx_count >= 2;
            possible[1] = ops_mem[scan + 2][31:0] >= 2;
            possible[2] = has_fill;
            possible[3] = has_write;
            for (i = 2; i < 6 && inject_point == 0; i = i + 1)
                if (possible[i % 4] && !points_used[i % 4])
                    inject_point = i % 4 + 1;
            for (i = 0; i < 4 && inject_point == 0; i = i + 1)
                if (possible[(group_index + i) % 4])
                    inject_point = (group_index + i) % 4 + 1;
            if (inject_point != 0)
                points_used[inject_point - 1] = 1'b1;
        end
        inject_to_core = inject_core;
        inject_to_mgmt = inject_mgmt;
        if (inject_point == 4) begin
            $display("%0s mid register access, group at word %0d", reset_name(inject_core, inject_mgmt), record);
            reg_inject_cycle = 3;
            reg_inject_core = inject_core;
            reg_inject_mgmt = inject_mgmt;
            reg_inject_armed = 1'b1;
            inject_point = 0;
        end
    endtask

    task automatic run_sequence();
        integer record;
        integer group_start;
        integer fill_cursor;
        integer rx_cursor;
        integer res_cursor;
        integer group_fill;
        integer group_rx;
        integer group_res;
        integer group_index;
        integer words;
        integer i;
        reg [7:0]  kind;
        reg [31:0] value;
        reg [31:0] mask;
        reg acked;

        record = 0;
        fill_cursor = 0;
        rx_cursor = 0;
        res_cursor = 0;
        group_index = 0;
        rate_floor = 0;
        next_late = -1;
        span_check = 1'b0;
        last_span = -1;
        group_start = 0;
        group_fill = 0;
        group_rx = 0;
        group_res = 0;
        begin_group(0, 0, 0, 0, 0);
        forever begin
            current_record = record;
            record_start_cycle = core_cycle;
            kind = ops_mem[record][31:24];
            words = ops_mem[record][23:0];
            if (kind == KIND_END)
                break;

            case (kind)
                KIND_REG_WRITE: begin
                    if (!(record > early_from && record < early_to && ops_mem[record + 1][11:0] >= ADDR_ROOT &&
                          ops_mem[record + 1][11:0] <= ADDR_MODE && early_valid[ops_mem[record + 1][1:0]]))
                        reg_write(ops_mem[record + 1][11:0], ops_mem[record + 2][31:0]);
                    if (ops_mem[record + 1][11:0] < 12'h010)
                        case_reg[ops_mem[record + 1][3:0]] = ops_mem[record + 2][31:0];
                end
                KIND_REG_READ: begin
                    mask = ops_mem[record + 3][31:0];
                    if (ops_mem[record + 1][11:0] == ADDR_STATUS && status_sticky_unknown)
                        mask = mask & ~32'h0000000C;
                    if (!(replay_pending && (ops_mem[record + 1][11:0] == ADDR_STATUS ||
                                             ops_mem[record + 1][11:0] == ADDR_ELEMENTS))) begin
                        reg_read(ops_mem[record + 1][11:0], value, acked);
                        if (!core_reset_hit)
                            assert ((value & mask) == (ops_mem[record + 2][31:0] & mask)) else
                                fail($sformatf("record at word %0d: read of 0x%03h returned %h, expected %h under mask %h",
                                               record, ops_mem[record + 1][11:0], value, ops_mem[record + 2][31:0], mask));
                    end
                end
                KIND_FILL: begin
                    do_fill(fill_cursor, ops_mem[record + 1][31:0]);
                    fill_cursor = fill_cursor + ops_mem[record + 1][31:0];
                end
                KIND_RATE:
                    rate_floor = ops_mem[record + 1][31:0];
                KIND_LATE:
                    next_late = ops_mem[record + 1][31:0];
                KIND_SPAN:
                    span_check = 1'b1;
                KIND_STREAM: begin
                    stream_armed = 1'b1;
                    stream_first = fill_cursor;
                    stream_packets = ops_mem[record + 1][31:0];
                    stream_beats = ops_mem[record + 2][31:0];
                    stream_interval = ops_mem[record + 3][31:0];
                    stream_lead = ops_mem[record + 4][31:0];
                    stream_bound = ops_mem[record + 5][31:0];
                    fill_cursor = fill_cursor + stream_packets * stream_beats;
                end
                KIND_OPERATION: begin
                    do_operation(record, rx_cursor, res_cursor);
                    rx_cursor = rx_cursor + ops_mem[record + 1][31:0];
                    res_cursor = res_cursor + ops_mem[record + 2][31:0];
                end
                default:
                    $display("record at word %0d: kind 0x%02h skipped", record, kind);
            endcase

            // a core reset sends the group back to its first record, on reset registers
            if (core_reset_hit) begin
                replay_pending = 1'b1;
                inject_point = 0;
                reg_inject_armed = 1'b0;
                wait_resets_over();
                wait_queue_empty();
                while (fill_active)
                    @(posedge core_clk);
                core_reset_hit = 1'b0;
                status_sticky_unknown = 1'b1;
                stream_armed = 1'b0;
                fill_interval = 1;
                fill_paced = 1'b0;
                for (i = 3; i <= 8; i = i + 1)
                    reg_write(i, snap_reg[i]);
                for (i = 0; i < 16; i = i + 1)
                    case_reg[i] = snap_reg[i];
                replays = replays + 1;
                $display("replay from word %0d", group_start);
                record = group_start;
                fill_cursor = group_fill;
                rx_cursor = group_rx;
                res_cursor = group_res;
                continue;
            end

            record = record + 1 + words;
            if (kind == KIND_OPERATION) begin
                replay_pending = 1'b0;
                rx_prestarted = 1'b0;
                group_index = group_index + 1;
                group_start = record;
                group_fill = fill_cursor;
                group_rx = rx_cursor;
                group_res = res_cursor;
                begin_group(record, fill_cursor, rx_cursor, res_cursor, group_index);
            end
        end
        wait_queue_empty();
    endtask

    // MAIN
    initial begin : main
        integer i;
        integer present;
        integer handle;

        // bench state, set before any process starts so that a random start state is harmless
        core_clk = 1'b0;
        mgmt_clk = 1'b0;
        core_rst_n = 1'b0;
        mgmt_rst_n = 1'b0;
        rx_tdata = 512'd0;
        rx_tkeep = 64'd0;
        rx_tlast = 1'b0;
        rx_tvalid = 1'b0;
        res_tready = 1'b0;
        fill_tdata = 512'd0;
        fill_tkeep = 64'd0;
        fill_tlast = 1'b0;
        fill_tvalid = 1'b0;
        reg_req = 1'b0;
        reg_we = 1'b0;
        reg_addr = 12'd0;
        reg_wdata = 32'd0;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = 16'd0;
        fail_count = 0;
        run_finished = 1'b0;
        checks_on = 1'b0;
        core_strobe = 1'b0;
        mgmt_strobe = 1'b0;
        core_cycle = 0;
        core_low_run = 0;
        core_high_run = 0;
        core_last_low = 0;
        mgmt_low_run = 0;
        mgmt_high_run = 0;
        mgmt_last_low = 0;
        record_start_cycle = 0;
        current_record = 0;
        core_resets = 0;
        mgmt_resets = 0;
        replays = 0;
        core_release_time = 0.0;
        mgmt_release_time = 0.0;
        rx_active = 1'b0;
        rx_fire = 1'b0;
        fill_fire = 1'b0;
        rx_next = 0;
        rx_stop = 0;
        rx_wait = 0;
        rx_taken = 0;
        rx_reopen_check = 1'b0;
        rx_reopen_cycle = 0;
        fill_active = 1'b0;
        fill_from_case = 1'b0;
        fill_next = 0;
        fill_stop = 0;
        fill_taken = 0;
        fill_beat = 0;
        fill_packet_base = 0;
        fill_packet_beats = 0;
        fill_background = 1'b0;
        fill_reopen_check = 1'b0;
        fill_reopen_cycle = 0;
        res_expecting = 1'b0;
        res_next = 0;
        res_stop = 0;
        res_taken = 0;
        res_lasts = 0;
        res_hold = 1'b0;
        res_first_time = 0.0;
        res_last_time = 0.0;
        res_first_cycle = 0;
        res_last_cycle = 0;
        inject_point = 0;
        inject_to_core = 1'b0;
        inject_to_mgmt = 1'b0;
        op_started = 1'b0;
        core_in_reset = 1'b1;
        core_reset_hit = 1'b0;
        mgmt_in_reset = 1'b1;
        replay_pending = 1'b0;
        group_rx_start = 0;
        group_rx_count = 0;
        rx_prestarted = 1'b0;
        status_sticky_unknown = 1'b0;
        points_used = 4'd0;
        queue_head = 0;
        queue_tail = 0;
        access_active = 1'b0;
        access_cycle = 0;
        access_length = 0;
        ack_before = 1'b0;
        access_gap = 0;
        reg_inject_armed = 1'b0;
        reg_inject_cycle = 0;
        reg_inject_core = 1'b0;
        reg_inject_mgmt = 1'b0;
        reg_inject_counting = 1'b0;
        reg_inject_count = 0;
        accesses_done = 0;
        irq_enable_live = 1'b0;
        busy_ops = 0;
        rebased_fills = 0;
        early_from = 0;
        early_to = 0;
        drop_reset_delay = -1;
        fill_force_last = 1'b0;
        fill_drop_beat = 1'b0;
        fill_interval = 1;
        fill_wait = 0;
        fill_paced = 1'b0;
        stream_armed = 1'b0;
        stream_first = 0;
        stream_packets = 0;
        stream_beats = 0;
        stream_interval = 1;
        stream_lead = 0;
        stream_bound = 0;
        res_offer_cycle = -1;
        res_offer_taken = 0;
        rdata_cleared = 1'b0;
        irq_done_live = 1'b0;
        irq_known = 1'b1;
        irq_settle = 8;
        irq_writes_pending = 0;
        op_running = 1'b0;
        for (i = 0; i < 4; i = i + 1) begin
            early_valid[i] = 1'b0;
            early_value[i] = 32'd0;
        end
        for (i = 0; i < 16; i = i + 1) begin
            live_reg[i] = 32'd0;
            snap_reg[i] = 32'd0;
            case_reg[i] = 32'd0;
        end
        for (i = 0; i < REG_QUEUE; i = i + 1) begin
            queue_we[i] = 1'b0;
            queue_addr[i] = 12'd0;
            queue_wdata[i] = 32'd0;
            queue_drop[i] = 1'b0;
            queue_check[i] = 1'b0;
            queue_expect[i] = 32'd0;
            queue_rdata[i] = 32'd0;
            queue_acked[i] = 1'b0;
            queue_length[i] = 0;
            queue_begin[i] = 0;
            queue_irq[i] = 1'b0;
        end
        for (i = 0; i < 8192; i = i + 1) begin
            image_word[i] = 64'd0;
            image_known[i] = 1'b0;
            case_word[i] = 1'b0;
        end
        for (i = 0; i < OPS_DEPTH; i = i + 1)
            ops_mem[i] = {1'b1, 32'd0};
        for (i = 0; i < BEAT_DEPTH; i = i + 1) begin
            fill_mem[i] = {3'b111, 577'd0};
            rx_mem[i] = {3'b111, 577'd0};
            res_mem[i] = {3'b111, 577'd0};
        end

        // options
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.855;
        if (!$value$plusargs("set=%s", set_name))
            set_name = "ops";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("late_rx=%d", late_rx))
            late_rx = 0;
        if (!$value$plusargs("reset=%s", reset_mode))
            reset_mode = "none";
        gaps = $test$plusargs("gaps");
        fill_traffic = $test$plusargs("fill_traffic");
        busy_access = $test$plusargs("busy_access");
        fill_rebase = $test$plusargs("fill_rebase");
        inject_core = (reset_mode == "core" || reset_mode == "both");
        inject_mgmt = (reset_mode == "mgmt" || reset_mode == "both");
        sweep = (reset_mode == "sweep");
        rng_state = 32'h9E3779B9 ^ seed;
        if (rng_state == 32'd0)
            rng_state = 32'h1;
        period_ps = $rtoi(period_ns * 1000.0 + 0.5);
        core_high_ns = (period_ps / 2) / 1000.0;
        core_low_ns = (period_ps - period_ps / 2) / 1000.0;
        mgmt_phase_ns = 2.341 + (seed % 7) * 1.0;
        $display("run: set %0s, core period %0d ps, seed %0d, gaps %0d, late receive %0d cycles, fill traffic %0d, resets %0s",
                 set_name, period_ps, seed, gaps, late_rx, fill_traffic, reset_mode);
        $display("run: accesses while busy %0d, FILL_BASE moved inside fill packets %0d", busy_access, fill_rebase);

        // case files
        case_path = $sformatf("tests/cases/%0s/ops.hex", set_name);
        handle = $fopen(case_path, "r");
        if (handle == 0) begin
            fail($sformatf("case files: %0s not found", case_path));
            finish_run();
        end
        $fclose(handle);
        $readmemh(case_path, ops_mem);
        load_stream("fill", present);
        load_stream("rx", present);
        load_stream("res", present);
        scan_cases();

        // processes
        core_release_time = mgmt_phase_ns + 15.0 * MGMT_PERIOD_NS;
        mgmt_release_time = core_release_time;
        fork
            run_core_clock();
            run_mgmt_clock();
            run_core_edges();
            run_mgmt_edges();
            run_core_reset_release();
            run_mgmt_reset_release();
            run_core_tick();
            run_mgmt_tick();
        join_none

        // power-on reset, longer than the minimum
        repeat (16)
            @(posedge mgmt_clk);
        checks_on = 1'b1;
        core_rst_n = 1'b1;
        mgmt_rst_n = 1'b1;
        wait_core_cycles(8);
        core_reset_hit = 1'b0;

        post_access(1'b0, ADDR_ID, 32'd0, 1'b0, 1'b1, ID_VALUE);
        wait_queue_empty();
        if (sweep)
            run_sweep();
        run_sequence();
        if (reset_mode == "core")
            run_drop_resets();
        wait_core_cycles(20);
        assert (!res_tvalid) else
            fail("result beat offered after the last operation");
        $display("run: %0d operations checked, %0d with accesses while busy, %0d fill packets split by FILL_BASE writes",
                 op_total, busy_ops, rebased_fills);
        finish_run();
    end

endmodule
