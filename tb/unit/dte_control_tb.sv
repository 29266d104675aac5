`timescale 1ps/1ps

// Stand-in for the walker: window memories, a timed operation and counters
// of requests that the registers must never give.
module dte_control_tb_walker (
    input  logic        clk,
    input  logic        rst,
    input  logic        start,
    input  logic [2:0]  op,
    input  logic [1:0]  etype,
    input  logic [7:0]  root,
    input  logic [23:0] count,
    input  logic [31:0] base,
    input  logic        win_req,
    input  logic        win_we,
    input  logic        win_disp,
    input  logic [9:0]  win_index,
    input  logic [31:0] win_wdata,
    output logic        win_ack,
    output logic [31:0] win_rdata,
    output logic        busy,
    output logic        done,
    output logic [3:0]  status,
    output logic [31:0] elements
);

    int          win_latency = 3;
    int          run_cycles = 60;
    int          starts = 0;
    int          win_requests = 0;
    int          bad_requests = 0;
    logic [2:0]  last_op;
    logic [1:0]  last_etype;
    logic [7:0]  last_root;
    logic [23:0] last_count;
    logic [31:0] last_base;
    logic [31:0] desc [0:1023];
    logic [31:0] disp [0:1023];

    int          win_timer;
    logic        win_pending;
    logic        pend_we;
    logic        pend_disp;
    logic [9:0]  pend_index;
    logic [31:0] pend_wdata;
    int          run_timer;

    initial begin
        for (int i = 0; i < 1024; i++) begin
            desc[i] = 32'h0;
            disp[i] = 32'h0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            win_ack <= 1'b0;
            win_pending <= 1'b0;
            busy <= 1'b0;
            done <= 1'b0;
            status <= 4'd0;
            elements <= 32'd0;
        end else begin
            win_ack <= 1'b0;
            done <= 1'b0;

            // WINDOW
            if (win_req) begin
                win_requests++;
                if (busy || win_pending)
                    bad_requests++;
                win_pending <= 1'b1;
                win_timer <= win_latency;
                pend_we <= win_we;
                pend_disp <= win_disp;
                pend_index <= win_index;
                pend_wdata <= win_wdata;
            end else if (win_pending) begin
                if (win_timer > 1) begin
                    win_timer <= win_timer - 1;
                end else begin
                    win_pending <= 1'b0;
                    win_ack <= 1'b1;
                    if (pend_we) begin
                        if (pend_disp)
                            disp[pend_index] <= pend_wdata;
                        else
                            desc[pend_index] <= pend_wdata;
                        win_rdata <= 32'hDEAD0000 | 32'(pend_index);
                    end else begin
                        win_rdata <= pend_disp ? disp[pend_index] : desc[pend_index];
                    end
                end
            end

            // OPERATION
            if (start) begin
                starts++;
                if (busy || win_pending)
                    bad_requests++;
                busy <= 1'b1;
                run_timer <= run_cycles;
                last_op <= op;
                last_etype <= etype;
                last_root <= root;
                last_count <= count;
                last_base <= base;
            end else if (busy) begin
                if (run_timer > 1) begin
                    run_timer <= run_timer - 1;
                end else begin
                    busy <= 1'b0;
                    done <= 1'b1;
                    status <= last_root[3:0];
                    elements <= last_base ^ {8'd0, last_count};
                end
            end
        end
    end

endmodule

module dte_control_tb;

    localparam int MGMT_PS = 10000;

    localparam logic [11:0] ID          = 12'h000;
    localparam logic [11:0] CONTROL     = 12'h001;
    localparam logic [11:0] STATUS      = 12'h002;
    localparam logic [11:0] IRQ_ENABLE  = 12'h003;
    localparam logic [11:0] ROOT        = 12'h004;
    localparam logic [11:0] COUNT       = 12'h005;
    localparam logic [11:0] BASE        = 12'h006;
    localparam logic [11:0] MODE        = 12'h007;
    localparam logic [11:0] FILL_BASE   = 12'h008;
    localparam logic [11:0] ELEMENTS    = 12'h009;

    // CLOCKS
    // A slower core clock (+core_ps) exposes hazards that the real ratio
    // hides, such as a stale ack after a management reset.
    logic core_clk = 1'b0;
    logic mgmt_clk = 1'b0;
    int   core_ps = 855;
    int   phase_ps = 3171;
    int   seed = 1;
    int   limit = 40;

    initial begin
        void'($value$plusargs("core_ps=%d", core_ps));
        void'($value$plusargs("phase_ps=%d", phase_ps));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        limit = 40 + core_ps * 24 / MGMT_PS;
        forever begin
            #(core_ps / 2) core_clk = 1'b1;
            #(core_ps - core_ps / 2) core_clk = 1'b0;
        end
    end

    initial begin
        #(phase_ps);
        forever begin
            #(MGMT_PS / 2) mgmt_clk = 1'b1;
            #(MGMT_PS / 2) mgmt_clk = 1'b0;
        end
    end

    // DESIGN
    logic        core_rst_n = 1'b0;
    logic        mgmt_rst_n = 1'b0;
    logic        reg_req = 1'b0;
    logic        reg_we = 1'b0;
    logic [11:0] reg_addr = 12'h0;
    logic [31:0] reg_wdata = 32'h0;
    logic [31:0] reg_rdata;
    logic        reg_ack;
    logic        reg_irq;
    logic        fill_idle = 1'b1;
    logic        fill_dropped = 1'b0;

    logic        core_port_close;
    logic        core_rst;
    logic        mgmt_port_close;
    logic        mgmt_rst;
    logic        regs_rst;
    logic        walker_rst;
    logic        bridge_core_rst;
    logic        bridge_mgmt_rst;

    logic        acc_req;
    logic        acc_we;
    logic [11:0] acc_addr;
    logic [31:0] acc_wdata;
    logic        acc_done;
    logic [31:0] acc_rdata;
    logic        irq_level;
    logic        start;
    logic [2:0]  op;
    logic [1:0]  etype;
    logic [7:0]  root;
    logic [23:0] count;
    logic [31:0] base;
    logic        win_req;
    logic        win_we;
    logic        win_disp;
    logic [9:0]  win_index;
    logic [31:0] win_wdata;
    logic        win_ack;
    logic [31:0] win_rdata;
    logic        busy;
    logic        done;
    logic [3:0]  status;
    logic [31:0] elements;
    logic [15:6] fill_base;
    logic        fill_base_write;

    dte_reset_sync u_core_reset (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_mode  (1'b0),
        .port_close (core_port_close),
        .rst        (core_rst)
    );

    dte_reset_sync u_mgmt_reset (
        .clk        (mgmt_clk),
        .rst_n      (mgmt_rst_n),
        .scan_mode  (1'b0),
        .port_close (mgmt_port_close),
        .rst        (mgmt_rst)
    );

    always @(posedge core_clk) begin
        regs_rst <= core_rst;
        walker_rst <= core_rst;
        bridge_core_rst <= core_rst;
    end

    always @(posedge mgmt_clk) begin
        bridge_mgmt_rst <= mgmt_rst;
    end

    dte_reg_bridge u_bridge (
        .mgmt_clk        (mgmt_clk),
        .mgmt_rst        (bridge_mgmt_rst),
        .mgmt_port_close (mgmt_port_close),
        .reg_req         (reg_req),
        .reg_we          (reg_we),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_rdata       (reg_rdata),
        .reg_ack         (reg_ack),
        .reg_irq         (reg_irq),
        .clk             (core_clk),
        .rst             (bridge_core_rst),
        .test_enable     (1'b0),
        .acc_req         (acc_req),
        .acc_we          (acc_we),
        .acc_addr        (acc_addr),
        .acc_wdata       (acc_wdata),
        .acc_done        (acc_done),
        .acc_rdata       (acc_rdata),
        .irq_level       (irq_level)
    );

    dte_regs u_regs (
        .clk             (core_clk),
        .rst             (regs_rst),
        .test_enable     (1'b0),
        .acc_req         (acc_req),
        .acc_we          (acc_we),
        .acc_addr        (acc_addr),
        .acc_wdata       (acc_wdata),
        .acc_done        (acc_done),
        .acc_rdata       (acc_rdata),
        .irq_level       (irq_level),
        .start           (start),
        .op              (op),
        .etype           (etype),
        .root            (root),
        .count           (count),
        .base            (base),
        .win_req         (win_req),
        .win_we          (win_we),
        .win_disp        (win_disp),
        .win_index       (win_index),
        .win_wdata       (win_wdata),
        .win_ack         (win_ack),
        .win_rdata       (win_rdata),
        .busy            (busy),
        .done            (done),
        .status          (status),
        .elements        (elements),
        .fill_idle       (fill_idle),
        .fill_dropped    (fill_dropped),
        .fill_base       (fill_base),
        .fill_base_write (fill_base_write)
    );

    dte_control_tb_walker u_walker (
        .clk       (core_clk),
        .rst       (walker_rst),
        .start     (start),
        .op        (op),
        .etype     (etype),
        .root      (root),
        .count     (count),
        .base      (base),
        .win_req   (win_req),
        .win_we    (win_we),
        .win_disp  (win_disp),
        .win_index (win_index),
        .win_wdata (win_wdata),
        .win_ack   (win_ack),
        .win_rdata (win_rdata),
        .busy      (busy),
        .done      (done),
        .status    (status),
        .elements  (elements)
    );

    // CHECKING
    int errors = 0;

    task automatic fail(input string what);
        errors++;
        $display("BENCH FAIL at %0t ps: %s", $time, what);
        if (errors >= 20) begin
            $display("BENCH FAIL: too many errors");
            $finish;
        end
    endtask

    task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] want);
        if (got !== want)
            fail($sformatf("%s: got 0x%08h, want 0x%08h", what, got, want));
    endtask

    // Port and reset-order monitors
    int   ack_count = 0;
    logic ack_last = 1'b0;

    always @(posedge mgmt_clk) begin
        if (reg_ack)
            ack_count++;
        if (reg_ack && ack_last)
            fail("reg_ack high for two cycles");
        ack_last <= reg_ack;
        if (mgmt_port_close && (reg_ack || reg_irq))
            fail("reg_ack or reg_irq high while the management port is closed");
        if (bridge_mgmt_rst && !mgmt_port_close)
            fail("management logic in reset with its port open");
    end

    always @(posedge core_clk) begin
        if ((regs_rst || bridge_core_rst) && !core_port_close)
            fail("core logic in reset with its ports open");
    end

    // Every port must close at least two edges before the logic behind it resets.
    logic [1:0] core_close_history = 2'b00;
    logic [1:0] mgmt_close_history = 2'b00;

    always @(posedge core_clk) begin
        core_close_history <= {core_close_history[0], core_port_close};
        if (core_rst && !regs_rst && {core_close_history[0], core_port_close} != 2'b11)
            fail("core reset reached the units less than two edges after the ports closed");
    end

    always @(posedge mgmt_clk) begin
        mgmt_close_history <= {mgmt_close_history[0], mgmt_port_close};
        if (mgmt_rst && !bridge_mgmt_rst && {mgmt_close_history[0], mgmt_port_close} != 2'b11)
            fail("management reset reached the bridge less than two edges after the port closed");
    end

    // Handshake phase at each reset, counted to show that the sweeps reach them
    int core_phase_hits [0:4];
    int mgmt_phase_hits [0:4];
    int aborts = 0;
    logic bridge_core_rst_last = 1'b0;
    logic bridge_mgmt_rst_last = 1'b0;
    logic core_abort_last = 1'b0;
    int   acc_after_reset = 0;
    logic ack_before_reset = 1'b0;
    logic core_reset_happened = 1'b0;

    // An acknowledge raised by the edge at which the core side enters reset is
    // kept through the reset, so it counts as given before the reset.
    always @(posedge core_clk) begin
        bridge_core_rst_last <= bridge_core_rst;
        core_abort_last <= u_bridge.core_abort;
        if (u_bridge.ack && !core_reset_happened)
            ack_before_reset = 1'b1;
        if (bridge_core_rst && !bridge_core_rst_last) begin
            core_reset_happened = 1'b1;
            if (!u_bridge.req)
                core_phase_hits[u_bridge.ack ? 3 : 4]++;
            else if (u_bridge.ack)
                core_phase_hits[2]++;
            else if (u_bridge.core_busy)
                core_phase_hits[1]++;
            else
                core_phase_hits[0]++;
        end
        if (u_bridge.core_abort && !core_abort_last)
            aborts++;
        if (acc_req && core_reset_happened && !bridge_core_rst)
            acc_after_reset++;
    end

    always @(posedge mgmt_clk) begin
        bridge_mgmt_rst_last <= bridge_mgmt_rst;
        if (bridge_mgmt_rst && !bridge_mgmt_rst_last) begin
            if (u_bridge.mgmt_state == 2'd2)
                mgmt_phase_hits[u_bridge.ack ? 2 : (u_bridge.core_busy ? 1 : 0)]++;
            else if (u_bridge.mgmt_state == 2'd0)
                mgmt_phase_hits[3]++;
            else
                mgmt_phase_hits[4]++;
        end
    end

    // Accesses and start pulses at dte_regs
    int acc_requests = 0;
    int start_pulses = 0;
    int starts_after_reset = 0;

    always @(posedge core_clk) begin
        if (acc_req)
            acc_requests++;
        if (start) begin
            start_pulses++;
            if (core_reset_happened && !bridge_core_rst)
                starts_after_reset++;
        end
    end

    // Read data held from the rise of ack until the management side loads it
    logic        hold_watch = 1'b0;
    logic        hold_ack_last = 1'b0;
    logic [31:0] hold_at_ack;
    longint      ack_rise_ps = -1;
    longint      sample_ps = -1;
    longint      core_reset_ps = -1;

    always @(posedge core_clk) begin
        hold_ack_last <= u_bridge.ack;
        if (u_bridge.ack && !hold_ack_last && !hold_watch) begin
            hold_watch = 1'b1;
            hold_at_ack = u_bridge.hold_rdata;
        end else if (hold_watch && u_bridge.hold_rdata !== hold_at_ack) begin
            fail($sformatf("hold_rdata changed from 0x%08h to 0x%08h before the management side took it",
                           hold_at_ack, u_bridge.hold_rdata));
            hold_at_ack = u_bridge.hold_rdata;
        end
    end

    // A request dropped without a load belongs to a management reset.
    always @(posedge mgmt_clk) begin
        if (!bridge_mgmt_rst && u_bridge.mgmt_state == 2'd2 && u_bridge.ack_seen) begin
            if (sample_ps < 0)
                sample_ps = longint'($time);
            if (hold_watch && u_bridge.hold_rdata !== hold_at_ack)
                fail("hold_rdata at the management load differs from its value at the rise of ack");
            hold_watch = 1'b0;
        end else if (!u_bridge.req) begin
            hold_watch = 1'b0;
        end
    end

    always @(posedge u_bridge.ack) begin
        if (ack_rise_ps < 0)
            ack_rise_ps = longint'($time);
    end

    always @(posedge bridge_core_rst) begin
        if (core_reset_ps < 0)
            core_reset_ps = longint'($time);
    end

    int fill_base_writes = 0;
    logic [15:6] fill_base_seen;

    always @(posedge core_clk) begin
        if (fill_base_write) begin
            fill_base_writes++;
            fill_base_seen <= fill_base;
        end
    end

    // REGISTER PORT REQUESTER
    // Drives just after a management edge and holds until the ack cycle ends.
    task automatic mgmt_cycles(input int n);
        repeat (n) @(posedge mgmt_clk);
        #1;
    endtask

    task automatic core_cycles(input int n);
        repeat (n) @(posedge core_clk);
        #1;
    endtask

    task automatic issue(input logic we, input logic [11:0] addr, input logic [31:0] wdata);
        reg_req = 1'b1;
        reg_we = we;
        reg_addr = addr;
        reg_wdata = wdata;
    endtask

    task automatic wait_ack(output logic [31:0] rdata, input int limit);
        int cycles = 0;
        do begin
            @(posedge mgmt_clk);
            #1;
            cycles++;
            if (cycles > limit) begin
                fail($sformatf("no reg_ack for address 0x%03h", reg_addr));
                rdata = 32'hx;
                return;
            end
        end while (!reg_ack);
        rdata = reg_rdata;
    endtask

    task automatic access(input logic we, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata);
        issue(we, addr, wdata);
        wait_ack(rdata, limit);
        @(posedge mgmt_clk);
        #1;
        reg_req = 1'b0;
    endtask

    task automatic write_reg(input logic [11:0] addr, input logic [31:0] wdata);
        logic [31:0] unused;
        access(1'b1, addr, wdata, unused);
    endtask

    task automatic read_reg(input logic [11:0] addr, output logic [31:0] rdata);
        access(1'b0, addr, 32'h0, rdata);
    endtask

    task automatic check_reg(input logic [11:0] addr, input logic [31:0] want);
        logic [31:0] got;
        read_reg(addr, got);
        expect_equal($sformatf("read of 0x%03h", addr), got, want);
    endtask

    task automatic wait_idle();
        logic [31:0] value;
        int polls = 0;
        do begin
            read_reg(STATUS, value);
            polls++;
        end while (value[0] && polls < 2000);
        if (value[0])
            fail("operation never finished");
    endtask

    task automatic reset_both();
        core_rst_n = 1'b0;
        mgmt_rst_n = 1'b0;
        reg_req = 1'b0;
        mgmt_cycles(8);
        core_rst_n = 1'b1;
        mgmt_rst_n = 1'b1;
        mgmt_cycles(4);
    endtask

    // TESTS
    task automatic test_reset_values();
        check_reg(ID, 32'h44544501);
        check_reg(CONTROL, 32'h0);
        check_reg(STATUS, 32'h0);
        check_reg(IRQ_ENABLE, 32'h0);
        check_reg(ROOT, 32'h0);
        check_reg(COUNT, 32'h0);
        check_reg(BASE, 32'h0);
        check_reg(MODE, 32'h0);
        check_reg(FILL_BASE, 32'h0);
        check_reg(ELEMENTS, 32'h0);
        expect_equal("reg_rdata after reset", reg_rdata, 32'h0);
        expect_equal("reg_irq after reset", {31'd0, reg_irq}, 32'h0);
    endtask

    task automatic test_read_write();
        logic [31:0] patterns [0:3];
        int writes;
        patterns[0] = 32'hFFFFFFFF;
        patterns[1] = 32'hA5A5A5A5;
        patterns[2] = 32'h5A5A5A5A;
        patterns[3] = $urandom;
        for (int p = 0; p < 4; p++) begin
            logic [31:0] v;
            v = patterns[p];
            write_reg(IRQ_ENABLE, v);
            write_reg(ROOT, v);
            write_reg(COUNT, v);
            write_reg(BASE, v);
            write_reg(MODE, v);
            writes = fill_base_writes;
            write_reg(FILL_BASE, v);
            expect_equal("fill_base_write pulses", fill_base_writes, writes + 1);
            expect_equal("fill_base at its write pulse", {16'd0, fill_base_seen, 6'd0}, v & 32'h0000FFC0);
            check_reg(IRQ_ENABLE, v & 32'h1);
            check_reg(ROOT, v & 32'hFF);
            check_reg(COUNT, v & 32'hFFFFFF);
            check_reg(BASE, v);
            check_reg(MODE, v & 32'h37);
            check_reg(FILL_BASE, v & 32'hFFC0);
            expect_equal("root output", {24'd0, root}, v & 32'hFF);
            expect_equal("count output", {8'd0, count}, v & 32'hFFFFFF);
            expect_equal("base output", base, v);
            expect_equal("op output", {29'd0, op}, v & 32'h7);
            expect_equal("etype output", {30'd0, etype}, (v >> 4) & 32'h3);
        end
        write_reg(IRQ_ENABLE, 32'h0);

        // Read-only, write-only and unlisted addresses
        write_reg(ID, 32'h12345678);
        check_reg(ID, 32'h44544501);
        write_reg(ELEMENTS, 32'h12345678);
        check_reg(ELEMENTS, 32'h0);
        write_reg(STATUS, 32'hFFFFFFFF);
        check_reg(STATUS, 32'h0);
        write_reg(CONTROL, 32'hFFFFFFFE);
        check_reg(CONTROL, 32'h0);
        expect_equal("starts after CONTROL without START", u_walker.starts, 0);
        for (int a = 0; a < 8; a++) begin
            logic [11:0] unlisted [0:7];
            unlisted[0] = 12'h00A;
            unlisted[1] = 12'h00F;
            unlisted[2] = 12'h010;
            unlisted[3] = 12'h1FF;
            unlisted[4] = 12'h3FF;
            unlisted[5] = 12'hC00;
            unlisted[6] = 12'hE55;
            unlisted[7] = 12'hFFF;
            write_reg(unlisted[a], 32'hFFFFFFFF);
            check_reg(unlisted[a], 32'h0);
        end
        check_reg(ROOT, patterns[3] & 32'hFF);
        check_reg(BASE, patterns[3]);
        check_reg(IRQ_ENABLE, 32'h0);
        expect_equal("window requests from unlisted addresses", u_walker.win_requests, 0);
    endtask

    task automatic test_back_to_back();
        logic [31:0] value;
        write_reg(ROOT, 32'h3C);

        // Keep reg_req high across two accesses with new fields after the ack.
        issue(1'b0, ID, 32'h0);
        wait_ack(value, limit);
        expect_equal("first of back-to-back reads", value, 32'h44544501);
        @(posedge mgmt_clk);
        #1;
        issue(1'b0, ROOT, 32'h0);
        wait_ack(value, limit);
        expect_equal("second of back-to-back reads", value, 32'h3C);
        @(posedge mgmt_clk);
        #1;
        issue(1'b1, ROOT, 32'hC3);
        wait_ack(value, limit);
        @(posedge mgmt_clk);
        #1;
        reg_req = 1'b0;
        check_reg(ROOT, 32'hC3);
    endtask

    task automatic test_windows();
        logic [31:0] value;
        logic [11:0] addresses [0:5];
        logic [31:0] data [0:5];
        addresses[0] = 12'h400;
        addresses[1] = 12'h401;
        addresses[2] = 12'h7FF;
        addresses[3] = 12'h800;
        addresses[4] = 12'h9A5;
        addresses[5] = 12'hBFF;
        for (int i = 0; i < 6; i++) begin
            data[i] = $urandom;
            write_reg(addresses[i], data[i]);
        end
        expect_equal("descriptor word 0x000", u_walker.desc[10'h000], data[0]);
        expect_equal("descriptor word 0x001", u_walker.desc[10'h001], data[1]);
        expect_equal("descriptor word 0x3FF", u_walker.desc[10'h3FF], data[2]);
        expect_equal("displacement 0x000", u_walker.disp[10'h000], data[3]);
        expect_equal("displacement 0x1A5", u_walker.disp[10'h1A5], data[4]);
        expect_equal("displacement 0x3FF", u_walker.disp[10'h3FF], data[5]);
        for (int i = 0; i < 6; i++)
            check_reg(addresses[i], data[i]);
        for (int i = 0; i < 20; i++) begin
            logic [11:0] a;
            logic [31:0] d;
            a = 12'h400 + 12'($urandom_range(0, 2047));
            d = $urandom;
            write_reg(a, d);
            check_reg(a, d);
        end
        expect_equal("window requests refused by the walker", u_walker.bad_requests, 0);
    endtask

    task automatic test_operation();
        logic [31:0] value;
        int starts;
        int requests;
        logic [31:0] descriptor;

        u_walker.run_cycles = 4000;
        write_reg(ROOT, 32'h000000A7);
        write_reg(COUNT, 32'h00123456);
        write_reg(BASE, 32'hFFFF0040);
        write_reg(MODE, 32'h00000025);
        write_reg(IRQ_ENABLE, 32'h1);
        read_reg(12'h412, descriptor);
        starts = u_walker.starts;
        write_reg(CONTROL, 32'h1);
        expect_equal("starts", u_walker.starts, starts + 1);
        expect_equal("start root", {24'd0, u_walker.last_root}, 32'hA7);
        expect_equal("start count", {8'd0, u_walker.last_count}, 32'h123456);
        expect_equal("start base", u_walker.last_base, 32'hFFFF0040);
        expect_equal("start op", {29'd0, u_walker.last_op}, 32'h5);
        expect_equal("start etype", {30'd0, u_walker.last_etype}, 32'h2);
        check_reg(STATUS, 32'h1);

        // Rejected while busy
        requests = u_walker.win_requests;
        read_reg(12'h412, value);
        expect_equal("window read while busy", value, 32'h0);
        check_reg(STATUS, 32'h5);
        write_reg(STATUS, 32'h4);
        check_reg(STATUS, 32'h1);
        write_reg(12'h412, ~descriptor);
        check_reg(STATUS, 32'h5);
        write_reg(STATUS, 32'h4);
        read_reg(12'hA00, value);
        expect_equal("displacement read while busy", value, 32'h0);
        write_reg(12'hA00, 32'h1);
        expect_equal("window requests while busy", u_walker.win_requests, requests);
        write_reg(STATUS, 32'h4);
        write_reg(CONTROL, 32'h1);
        expect_equal("starts after START while busy", u_walker.starts, starts + 1);
        check_reg(STATUS, 32'h5);
        write_reg(STATUS, 32'h0);
        check_reg(STATUS, 32'h5);

        // Parameters written while busy act on the next operation
        write_reg(ROOT, 32'h000000B2);
        check_reg(ROOT, 32'hB2);
        expect_equal("running operation keeps its root", {24'd0, u_walker.last_root}, 32'hA7);
        expect_equal("reg_irq while busy", {31'd0, reg_irq}, 32'h0);

        // Completion
        wait_idle();
        check_reg(STATUS, 32'h706);
        check_reg(ELEMENTS, 32'hFFFF0040 ^ 32'h00123456);
        mgmt_cycles(4);
        expect_equal("reg_irq with DONE and IRQ_ENABLE", {31'd0, reg_irq}, 32'h1);
        write_reg(IRQ_ENABLE, 32'h0);
        mgmt_cycles(4);
        expect_equal("reg_irq with IRQ_ENABLE clear", {31'd0, reg_irq}, 32'h0);
        write_reg(IRQ_ENABLE, 32'h1);
        mgmt_cycles(4);
        expect_equal("reg_irq enabled again", {31'd0, reg_irq}, 32'h1);
        check_reg(12'h412, descriptor);
        expect_equal("window memory after rejected write", u_walker.desc[10'h012], descriptor);
        expect_equal("window requests refused by the walker", u_walker.bad_requests, 0);

        // W1C of DONE, and DONE cleared by an accepted START
        write_reg(STATUS, 32'hFFFFFFF9);
        check_reg(STATUS, 32'h706);
        write_reg(STATUS, 32'h2);
        check_reg(STATUS, 32'h704);
        mgmt_cycles(4);
        expect_equal("reg_irq after DONE cleared", {31'd0, reg_irq}, 32'h0);
        write_reg(STATUS, 32'h4);
        u_walker.run_cycles = 20;
        write_reg(CONTROL, 32'h1);
        wait_idle();
        check_reg(STATUS, 32'h202);
        u_walker.run_cycles = 4000;
        write_reg(CONTROL, 32'h1);
        check_reg(STATUS, 32'h201);
        expect_equal("second start root", {24'd0, u_walker.last_root}, 32'hB2);
        wait_idle();
        write_reg(IRQ_ENABLE, 32'h0);
        write_reg(STATUS, 32'h6);
        check_reg(STATUS, 32'h200);
        u_walker.run_cycles = 60;
    endtask

    task automatic test_fill_status();
        core_cycles(1);
        fill_idle = 1'b0;
        check_reg(STATUS, 32'h210);
        fill_idle = 1'b1;
        check_reg(STATUS, 32'h200);
        @(posedge core_clk);
        #1;
        fill_dropped = 1'b1;
        @(posedge core_clk);
        #1;
        fill_dropped = 1'b0;
        check_reg(STATUS, 32'h208);
        write_reg(STATUS, 32'h6);
        check_reg(STATUS, 32'h208);
        write_reg(STATUS, 32'h8);
        check_reg(STATUS, 32'h200);
    endtask

    // Core reset pulse of the minimum length, anywhere in an access
    task automatic core_reset_trial(input int offset_ps, input logic we, input logic window);
        logic [31:0] value;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [11:0] addr;
        int acks;
        logic reperformed;

        addr = window ? 12'h5A0 : ROOT;
        old_value = 32'h0000006D;
        new_value = 32'h00000092;
        write_reg(addr, old_value);
        write_reg(IRQ_ENABLE, 32'h1);
        mgmt_cycles(2);
        acks = ack_count;
        acc_after_reset = 0;
        ack_before_reset = 1'b0;
        core_reset_happened = 1'b0;

        // A negative offset puts the reset ahead of the request.
        fork
            begin
                if (offset_ps < 0) begin
                    #(-offset_ps);
                    @(posedge mgmt_clk);
                    #1;
                end
                issue(we, addr, new_value);
                wait_ack(value, limit + 20);
                @(posedge mgmt_clk);
                #1;
                reg_req = 1'b0;
            end
            begin
                if (offset_ps > 0)
                    #(offset_ps);
                core_rst_n = 1'b0;
                #(8 * core_ps);
                core_rst_n = 1'b1;
            end
        join
        mgmt_cycles(20);
        expect_equal("reg_ack count of an access across a core reset", ack_count, acks + 1);
        reperformed = acc_after_reset != 0;

        if (!we) begin
            if (window) begin
                expect_equal("window read across a core reset", value, old_value);
            end else if (value == old_value) begin
                if (!ack_before_reset)
                    fail("read returned data from before a reset that it never acknowledged");
            end else begin
                expect_equal("read across a core reset", value, 32'h0);
                if (!reperformed)
                    fail("read returned the reset value without being performed again");
            end
        end else if (!window) begin
            check_reg(addr, reperformed ? new_value : 32'h0);
        end else begin
            check_reg(addr, new_value);
        end
        check_reg(IRQ_ENABLE, 32'h0);
    endtask

    // Core reset pulse stepped in core cycles from the rise of ack
    // kind 0 reads BASE, kind 1 writes BASE, kind 2 writes START.
    int ack_reset_hits [0:2][0:2];

    task automatic core_reset_ack_trial(input int kind, input int delay, input int length);
        logic [31:0] value;
        logic [11:0] addr;
        logic [31:0] wdata;
        longint request_ps;
        longint edge_ps;
        longint expected_ack_ps;
        longint fall_ps;
        int acks;
        int requests;
        int starts;
        int lead;
        int phase;
        string trial;

        case (kind)
            0: trial = "read";
            1: trial = "write";
            default: trial = "START";
        endcase
        trial = $sformatf("%s with a core reset %0d cycles from ack, %0d cycles long", trial, delay, length);
        addr = kind == 2 ? CONTROL : BASE;
        wdata = kind == 2 ? 32'h1 : 32'h5A5A5A5A;
        write_reg(BASE, 32'hA5A5A5A5);
        wait (!u_bridge.ack);
        mgmt_cycles(1);
        acks = ack_count;
        requests = acc_requests;
        starts = start_pulses;
        acc_after_reset = 0;
        starts_after_reset = 0;
        ack_before_reset = 1'b0;
        core_reset_happened = 1'b0;
        ack_rise_ps = -1;
        sample_ps = -1;
        core_reset_ps = -1;

        // req rises lead + 1 management edges from here, the next core edge samples it and ack
        // rises four core edges later. The pin is timed from that edge, and the lead lets it
        // fall before req rises.
        lead = 1 + 13 * core_ps / MGMT_PS;
        fork
            begin
                mgmt_cycles(lead);
                issue(kind != 0, addr, wdata);
                wait_ack(value, limit + 20 + 2 * length * core_ps / MGMT_PS);
                @(posedge mgmt_clk);
                #1;
                reg_req = 1'b0;
            end
            begin
                @(posedge mgmt_clk);
                request_ps = longint'($time) + lead * MGMT_PS;
                @(posedge core_clk);
                edge_ps = longint'($time);
                expected_ack_ps = edge_ps + ((request_ps - edge_ps) / core_ps + 5) * core_ps;
                fall_ps = expected_ack_ps + delay * core_ps + core_ps / 2;
                if (fall_ps < edge_ps) begin
                    fail($sformatf("%s: the pin would fall %0d ps in the past", trial, edge_ps - fall_ps));
                    fall_ps = edge_ps;
                end
                #(fall_ps - edge_ps);
                core_rst_n = 1'b0;
                #(length * core_ps);
                core_rst_n = 1'b1;
            end
        join
        wait (!core_port_close);
        core_cycles(12);
        mgmt_cycles(2);

        // Outcome by whether ack rose before the reset reached the bridge
        if (!core_reset_happened) begin
            fail($sformatf("%s: the core reset never reached the bridge", trial));
            return;
        end
        expect_equal({trial, ": reg_ack count"}, ack_count, acks + 1);
        if (ack_before_reset && ack_rise_ps != expected_ack_ps)
            fail($sformatf("%s: ack rose at %0d ps, the sweep expected %0d ps", trial, ack_rise_ps, expected_ack_ps));
        if (!ack_before_reset)
            phase = 0;
        else if (sample_ps < 0 || sample_ps > core_reset_ps)
            phase = 1;
        else
            phase = 2;
        ack_reset_hits[kind][phase]++;

        if (ack_before_reset) begin
            expect_equal({trial, ": accesses performed"}, acc_requests - requests, 1);
            expect_equal({trial, ": accesses performed after the reset"}, acc_after_reset, 0);
        end else begin
            expect_equal({trial, ": accesses performed after the reset"}, acc_after_reset, 1);
        end

        case (kind)
            0: expect_equal({trial, ": read data"}, value, ack_before_reset ? 32'hA5A5A5A5 : 32'h0);
            1: begin
                expect_equal({trial, ": base output"}, base, ack_before_reset ? 32'h0 : 32'h5A5A5A5A);
                read_reg(BASE, value);
                expect_equal({trial, ": BASE after the reset"}, value, ack_before_reset ? 32'h0 : 32'h5A5A5A5A);
            end
            default: begin
                expect_equal({trial, ": start pulses after the reset"}, starts_after_reset, ack_before_reset ? 0 : 1);
                if (ack_before_reset) begin
                    expect_equal({trial, ": start pulses"}, start_pulses - starts, 1);
                    read_reg(STATUS, value);
                    expect_equal({trial, ": STATUS after the reset"}, value, 32'h0);
                end
                wait_idle();
            end
        endcase
    endtask

    task automatic test_core_reset_at_ack();
        int last_delay;
        string kinds [0:2];
        kinds[0] = "read";
        kinds[1] = "write";
        kinds[2] = "START";

        // From before the request to past the management load
        last_delay = 3 * MGMT_PS / core_ps + 4;
        for (int length = 8; length <= 24; length++) begin
            for (int delay = -12; delay <= last_delay; delay++) begin
                for (int kind = 0; kind < 3; kind++)
                    core_reset_ack_trial(kind, delay, length);
            end
        end

        for (int kind = 0; kind < 3; kind++) begin
            $display("core reset around ack, %s: before ack %0d, ack raised and not loaded %0d, after the load %0d",
                     kinds[kind], ack_reset_hits[kind][0], ack_reset_hits[kind][1], ack_reset_hits[kind][2]);
            for (int phase = 0; phase < 3; phase++) begin
                if (ack_reset_hits[kind][phase] == 0)
                    fail($sformatf("no core reset of a %s met ack phase %0d", kinds[kind], phase));
            end
        end
    endtask

    // Management reset pulse of the minimum length, anywhere in an access
    task automatic mgmt_reset_trial(input int offset_ps, input logic we, input int latency);
        logic [31:0] value;
        logic [31:0] old_value;
        logic [31:0] new_value;
        int acks;

        old_value = 32'h11110000 + 32'(offset_ps);
        new_value = 32'h22220000 + 32'(offset_ps);
        write_reg(12'h8F0, old_value);
        write_reg(12'h8F1, 32'h33330000);
        write_reg(ROOT, 32'h5C);
        u_walker.win_latency = latency;
        mgmt_cycles(1 + 3 * core_ps / MGMT_PS);
        acks = ack_count;

        // A negative offset asserts the pin first, so that the synchronized
        // reset can land early in the access. The requester abandons the
        // access when the port closes.
        fork
            begin
                if (offset_ps < 0)
                    #(-offset_ps);
                if (!mgmt_port_close)
                    issue(we, 12'h8F0, new_value);
            end
            begin
                if (offset_ps > 0)
                    #(offset_ps);
                mgmt_rst_n = 1'b0;
                #(8 * MGMT_PS);
                mgmt_rst_n = 1'b1;
            end
            begin
                if (offset_ps > 0)
                    #(offset_ps);
                wait (mgmt_port_close);
                reg_req = 1'b0;
                reg_we = 1'b1;
                reg_addr = ROOT;
                reg_wdata = 32'hBAD;
                acks = ack_count;
            end
        join

        // First cycle after the release: a new access, which must get its own data
        @(posedge mgmt_clk);
        #1;
        issue(1'b0, 12'h8F1, 32'h0);
        wait_ack(value, limit + 40 + 2 * latency * core_ps / MGMT_PS);
        expect_equal("first access after a management reset", value, 32'h33330000);
        @(posedge mgmt_clk);
        #1;
        reg_req = 1'b0;
        mgmt_cycles(4);
        expect_equal("reg_ack count across a management reset", ack_count, acks + 1);
        u_walker.win_latency = 3;

        read_reg(12'h8F0, value);
        if (value != old_value && value != new_value)
            fail("write across a management reset left a third value");
        check_reg(ROOT, 32'h5C);
    endtask

    task automatic test_resets();
        logic [31:0] value;
        longint start_ps;
        longint reopen_ps;
        longint release_ps;
        longint ack_ps;

        // Access issued during a core reset waits for its end
        write_reg(ROOT, 32'h77);
        core_rst_n = 1'b0;
        mgmt_cycles(2);
        issue(1'b0, ROOT, 32'h0);
        fork
            begin
                wait_ack(value, limit + 20);
                ack_ps = longint'($time);
            end
            begin
                #(20 * core_ps);
                core_rst_n = 1'b1;
                release_ps = longint'($time);
            end
        join
        if (ack_ps < release_ps)
            fail("reg_ack during a core reset");
        @(posedge mgmt_clk);
        #1;
        reg_req = 1'b0;
        expect_equal("read during a core reset", value, 32'h0);

        // Ports reopen within four core cycles of the release
        core_rst_n = 1'b0;
        #(12 * core_ps + 300);
        core_rst_n = 1'b1;
        start_ps = longint'($time);
        wait (!core_port_close);
        reopen_ps = longint'($time) - start_ps;
        if (reopen_ps > longint'(4 * core_ps))
            fail($sformatf("core ports reopened %0d ps after the release", reopen_ps));

        // First cycle after each reset ends
        write_reg(ROOT, 32'h21);
        @(posedge mgmt_clk);
        #100;
        core_rst_n = 1'b0;
        #(8 * core_ps);
        core_rst_n = 1'b1;
        @(posedge mgmt_clk);
        #1;
        write_reg(ROOT, 32'h4B);
        check_reg(ROOT, 32'h4B);

        mgmt_rst_n = 1'b0;
        mgmt_cycles(8);
        mgmt_rst_n = 1'b1;
        @(posedge mgmt_clk);
        #1;
        check_reg(ROOT, 32'h4B);

        // Sweeps across the handshake
        for (int k = -12; k < 80; k++) begin
            core_reset_trial(k * 641, 1'b0, 1'b0);
            core_reset_trial(k * 641 + 300, 1'b1, 1'b0);
            core_reset_trial(k * 641 + 150, 1'b0, 1'b1);
            core_reset_trial(k * 641 + 450, 1'b1, 1'b1);
        end
        // Later offsets stretch with a slower core clock to span its access.
        for (int k = -30; k < 12; k++) begin
            int offset_ps;
            offset_ps = k < 0 ? k * 1733 : k * 1733 * (core_ps / 855);
            mgmt_reset_trial(offset_ps, k[0], 3);
            mgmt_reset_trial(offset_ps + 900, k[0], 150);
        end
    endtask

    initial begin
        #(64'd20_000_000_000);
        fail("watchdog");
        $finish;
    end

    initial begin
        foreach (core_phase_hits[i]) begin
            core_phase_hits[i] = 0;
            mgmt_phase_hits[i] = 0;
        end
        reset_both();
        test_reset_values();
        test_read_write();
        test_back_to_back();
        test_windows();
        test_operation();
        test_fill_status();
        test_core_reset_at_ack();
        test_resets();

        $display("core reset phases: request unseen %0d, busy %0d, ack not taken %0d, ack taken %0d, no access %0d",
                 core_phase_hits[0], core_phase_hits[1], core_phase_hits[2], core_phase_hits[3], core_phase_hits[4]);
        $display("management reset phases: request unseen %0d, busy %0d, ack raised %0d, ack taken %0d, idle %0d, aborts %0d",
                 mgmt_phase_hits[0], mgmt_phase_hits[1], mgmt_phase_hits[2], mgmt_phase_hits[3], mgmt_phase_hits[4], aborts);
        if (core_ps == 855) begin
            for (int i = 0; i < 4; i++) begin
                if (core_phase_hits[i] == 0)
                    fail($sformatf("no core reset met handshake phase %0d", i));
            end
            for (int i = 1; i < 4; i++) begin
                if (mgmt_phase_hits[i] == 0)
                    fail($sformatf("no management reset met handshake phase %0d", i));
            end
            if (aborts == 0)
                fail("no management reset met an access in flight in the core");
        end
        expect_equal("window requests refused by the walker", u_walker.bad_requests, 0);

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
