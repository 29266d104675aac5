// Four-phase register bridge from the management clock to the core clock.
module dte_reg_bridge (
    input  wire        mgmt_clk,
    input  wire        mgmt_rst,
    input  wire        mgmt_port_close,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg  [31:0] reg_rdata,
    output wire        reg_ack,
    output wire        reg_irq,
    input  wire        clk,
    input  wire        rst,
    input  wire        test_enable,
    output reg         acc_req,
    output reg         acc_we,
    output reg  [11:0] acc_addr,
    output reg  [31:0] acc_wdata,
    input  wire        acc_done,
    input  wire [31:0] acc_rdata,
    input  wire        irq_level
);

    localparam MGMT_WAIT_LOW = 2'd0;
    localparam MGMT_IDLE     = 2'd1;
    localparam MGMT_WAIT_ACK = 2'd2;

    reg  [1:0]  mgmt_state;
    reg         req;                // crosses to the core
    reg         hold_we;
    reg  [11:0] hold_addr;
    reg  [31:0] hold_wdata;
    reg         ack_pulse;
    reg         irq_pin;
    wire        ack_seen;
    wire        irq_seen;
    wire        mgmt_load;

    reg         core_busy;
    reg         core_abort;
    reg         ack;                // crosses to management
    reg  [31:0] hold_rdata;
    wire        req_seen;
    wire        core_capture;
    wire        core_respond;
    wire        core_clock_enable;
    wire        core_gated_clk;

    // MANAGEMENT SIDE

    // The acknowledge synchronizer resets to 1, so that after a management
    // reset the bridge waits to see the core drop ack before the next access.
    dte_sync #(
        .RESET_VALUE (1'b1)
    ) u_ack_sync (
        .clk (mgmt_clk),
        .rst (mgmt_rst),
        .d   (ack),
        .q   (ack_seen)
    );

    dte_sync u_irq_sync (
        .clk (mgmt_clk),
        .rst (mgmt_rst),
        .d   (irq_level),
        .q   (irq_seen)
    );

    assign mgmt_load = ~mgmt_rst & (mgmt_state == MGMT_IDLE) & reg_req;

    always @(posedge mgmt_clk) begin
        if (mgmt_rst) begin
            mgmt_state <= MGMT_WAIT_LOW;
            req <= 1'b0;
            ack_pulse <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            ack_pulse <= 1'b0;
            case (mgmt_state)
                MGMT_WAIT_LOW: begin
                    if (!ack_seen)
                        mgmt_state <= MGMT_IDLE;
                end
                MGMT_IDLE: begin
                    if (reg_req) begin
                        req <= 1'b1;
                        mgmt_state <= MGMT_WAIT_ACK;
                    end
                end
                default: begin
                    if (ack_seen) begin
                        reg_rdata <= hold_rdata;
                        ack_pulse <= 1'b1;
                        req <= 1'b0;
                        mgmt_state <= MGMT_WAIT_LOW;
                    end
                end
            endcase
        end
    end

    // Held for the core without reset, stable while req is high
    always @(posedge mgmt_clk) begin
        if (mgmt_load) begin
            hold_we <= reg_we;
            hold_addr <= reg_addr;
            hold_wdata <= reg_wdata;
        end
    end

    always @(posedge mgmt_clk) begin
        if (mgmt_rst)
            irq_pin <= 1'b0;
        else
            irq_pin <= irq_seen;
    end

    assign reg_ack = ack_pulse & ~mgmt_port_close;
    assign reg_irq = irq_pin & ~mgmt_port_close;

    // CORE SIDE

    // The request synchronizer and ack have no core reset, so that a core reset cannot take back
    // an acknowledge once raised: the management side may already have taken it, and the core
    // side must not answer the same request again. ack falls only when req is seen low, in reset
    // too, which also clears it after power-on once the management reset has cleared req.
    dte_sync u_req_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (req),
        .q   (req_seen)
    );

    assign core_capture = ~rst & ~core_busy & ~ack & req_seen;

    // A request seen low during the access belongs to a management reset, so
    // the access is finished without ack and the next request is a new one.
    assign core_respond = ~rst & core_busy & acc_done & ~core_abort & req_seen;

    always @(posedge clk) begin
        if (rst) begin
            core_busy <= 1'b0;
            core_abort <= 1'b0;
            acc_req <= 1'b0;
        end else begin
            acc_req <= core_capture;
            if (core_capture) begin
                core_busy <= 1'b1;
                core_abort <= 1'b0;
            end else if (core_busy) begin
                if (!req_seen)
                    core_abort <= 1'b1;
                if (acc_done)
                    core_busy <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (core_respond)
            ack <= 1'b1;
        else if (!req_seen)
            ack <= 1'b0;
    end

    // Capture and read-data registers, clocked only when they load
    assign core_clock_enable = core_capture | core_respond | rst;

    dte_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (core_clock_enable),
        .test_enable (test_enable),
        .gated_clk   (core_gated_clk)
    );

    always @(posedge core_gated_clk) begin
        if (core_capture) begin
            acc_we <= hold_we;
            acc_addr <= hold_addr;
            acc_wdata <= hold_wdata;
        end
        if (core_respond)
            hold_rdata <= acc_rdata;
    end

endmodule
