// Control and status registers, operation start and window access.
module dte_regs (
    input  wire        clk,
    input  wire        rst,
    input  wire        test_enable,
    input  wire        acc_req,
    input  wire        acc_we,
    input  wire [11:0] acc_addr,
    input  wire [31:0] acc_wdata,
    output reg         acc_done,
    output reg  [31:0] acc_rdata,
    output reg         irq_level,
    output reg         start,
    output wire [2:0]  op,
    output wire [1:0]  etype,
    output reg  [7:0]  root,
    output reg  [23:0] count,
    output reg  [31:0] base,
    output reg         win_req,
    output wire        win_we,
    output wire        win_disp,
    output wire [9:0]  win_index,
    output wire [31:0] win_wdata,
    input  wire        win_ack,
    input  wire [31:0] win_rdata,
    input  wire        busy,
    input  wire        done,
    input  wire [3:0]  status,
    input  wire [31:0] elements,
    input  wire        fill_idle,
    input  wire        fill_dropped,
    output reg  [15:6] fill_base,
    output reg         fill_base_write
);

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
    localparam ID_VALUE        = 32'h44544501;

    reg         irq_enable;
    reg  [2:0]  mode_op;
    reg  [1:0]  mode_etype;
    reg         status_done;
    reg         status_rejected;
    reg         status_fill_dropped;
    reg  [3:0]  status_error;
    reg  [31:0] elements_last;
    reg         window_pending;
    reg  [31:0] read_value;
    wire        is_window;
    wire        window_start;
    wire        window_reject;
    wire        write;
    wire        start_request;
    wire        start_accept;
    wire        status_clear;
    wire        config_write;
    wire        config_clock_enable;
    wire        config_clk;

    // DECODE
    assign is_window = acc_addr[11] ^ acc_addr[10];
    // BUSY holds through the done pulse, so that DONE and ERROR are set when software sees it fall
    wire   busy_seen = busy | done;

    assign window_start = acc_req & is_window & ~busy_seen;
    assign window_reject = acc_req & is_window & busy_seen;
    assign write = acc_req & acc_we;
    assign start_request = write & (acc_addr == ADDR_CONTROL) & acc_wdata[0];
    assign start_accept = start_request & ~busy_seen;
    assign status_clear = write & (acc_addr == ADDR_STATUS);
    assign config_write = write & (acc_addr >= ADDR_IRQ_ENABLE) & (acc_addr <= ADDR_FILL_BASE);

    // WINDOW PORT
    // The bridge holds acc_* from one access to the next, so the window
    // fields are driven straight from them.
    assign win_we = acc_we;
    assign win_disp = acc_addr[11];
    assign win_index = acc_addr[9:0];
    assign win_wdata = acc_wdata;

    // READ MUX
    always @* begin
        case (acc_addr)
            ADDR_ID:         read_value = ID_VALUE;
            ADDR_STATUS:     read_value = {20'd0, status_error, 3'd0, ~fill_idle, status_fill_dropped, status_rejected, status_done, busy_seen};
            ADDR_IRQ_ENABLE: read_value = {31'd0, irq_enable};
            ADDR_ROOT:       read_value = {24'd0, root};
            ADDR_COUNT:      read_value = {8'd0, count};
            ADDR_BASE:       read_value = base;
            ADDR_MODE:       read_value = {26'd0, mode_etype, 1'b0, mode_op};
            ADDR_FILL_BASE:  read_value = {16'd0, fill_base, 6'd0};
            ADDR_ELEMENTS:   read_value = elements_last;
            default:         read_value = 32'd0;
        endcase
    end

    // ACCESS COMPLETION
    always @(posedge clk) begin
        if (rst) begin
            window_pending <= 1'b0;
            win_req <= 1'b0;
            acc_done <= 1'b0;
            acc_rdata <= 32'd0;
        end else begin
            win_req <= window_start;
            if (window_start)
                window_pending <= 1'b1;
            else if (win_ack)
                window_pending <= 1'b0;
            acc_done <= (acc_req & ~window_start) | (window_pending & win_ack);
            if (acc_req & ~window_start)
                acc_rdata <= (acc_we | window_reject) ? 32'd0 : read_value;
            else if (window_pending & win_ack)
                acc_rdata <= acc_we ? 32'd0 : win_rdata;
        end
    end

    // OPERATION START AND STATUS
    always @(posedge clk) begin
        if (rst) begin
            start <= 1'b0;
            status_done <= 1'b0;
            status_rejected <= 1'b0;
            status_fill_dropped <= 1'b0;
            status_error <= 4'd0;
            elements_last <= 32'd0;
            irq_level <= 1'b0;
        end else begin
            start <= start_accept;

            // W1C first, so that a new event in the same cycle wins
            if (status_clear) begin
                if (acc_wdata[1])
                    status_done <= 1'b0;
                if (acc_wdata[2])
                    status_rejected <= 1'b0;
                if (acc_wdata[3])
                    status_fill_dropped <= 1'b0;
            end
            if (done) begin
                status_done <= 1'b1;
                status_error <= status;
                elements_last <= elements;
            end
            if (start_accept)
                status_done <= 1'b0;
            if (window_reject | (start_request & busy_seen))
                status_rejected <= 1'b1;
            if (fill_dropped)
                status_fill_dropped <= 1'b1;

            irq_level <= status_done & irq_enable;
        end
    end

    // CONFIGURATION
    // These registers change only on a write, so they sit behind a clock gate.
    assign config_clock_enable = config_write | rst;

    dte_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (config_clock_enable),
        .test_enable (test_enable),
        .gated_clk   (config_clk)
    );

    always @(posedge config_clk) begin
        if (rst) begin
            irq_enable <= 1'b0;
            root <= 8'd0;
            count <= 24'd0;
            base <= 32'd0;
            mode_op <= 3'd0;
            mode_etype <= 2'd0;
            fill_base <= 10'd0;
        end else begin
            if (acc_addr == ADDR_IRQ_ENABLE)
                irq_enable <= acc_wdata[0];
            if (acc_addr == ADDR_ROOT)
                root <= acc_wdata[7:0];
            if (acc_addr == ADDR_COUNT)
                count <= acc_wdata[23:0];
            if (acc_addr == ADDR_BASE)
                base <= acc_wdata;
            if (acc_addr == ADDR_MODE) begin
                mode_op <= acc_wdata[2:0];
                mode_etype <= acc_wdata[5:4];
            end
            if (acc_addr == ADDR_FILL_BASE)
                fill_base <= acc_wdata[15:6];
        end
    end

    always @(posedge clk) begin
        if (rst)
            fill_base_write <= 1'b0;
        else
            fill_base_write <= config_write & (acc_addr == ADDR_FILL_BASE);
    end

    assign op = mode_op;
    assign etype = mode_etype;

endmodule
