module apb_regs (
    input  wire        pclk,
    input  wire        reset_n,

    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,

    output reg         core_start,
    output wire [12:0] core_request,
    input  wire        core_busy,
    input  wire        core_done,
    input  wire        core_error,
    input  wire [32:0] core_response
);

    localparam STATE_IDLE     = 2'd0;
    localparam STATE_LAUNCH   = 2'd1;
    localparam STATE_WAIT     = 2'd2;
    localparam STATE_COMPLETE = 2'd3;

    // identity, the low byte from the metal revision cells
    wire [7:0]  revision;
    wire [31:0] id_value;

    metal_revision u_metal_revision (
        .revision (revision)
    );

    assign id_value = {24'h504943, revision};

    // port registers
    reg        psel_q;
    reg        penable_q;
    reg        pwrite_q;
    reg [11:2] paddr_q;
    reg [3:0]  pwdata_q;
    reg        pwdata_bit8_q;

    always @(posedge pclk) begin
        if (!reset_n) begin
            psel_q <= 1'b0;
            penable_q <= 1'b0;
        end else begin
            psel_q <= apb_psel;
            penable_q <= apb_penable;
        end
    end

    always @(posedge pclk) begin
        pwrite_q <= apb_pwrite;
        paddr_q <= apb_paddr[11:2];
        pwdata_q <= apb_pwdata[3:0];
        pwdata_bit8_q <= apb_pwdata[8];
    end

    // address decode
    wire [9:0] word_address;
    wire       address_id;
    wire       address_core;

    assign word_address = paddr_q[11:2];
    assign address_id = (word_address == 10'd0);
    assign address_core = (word_address[9:7] == 3'd0) & (word_address[6] | ((word_address[5:0] >= 6'd1) & (word_address[5:0] <= 6'd7)));
    assign core_request = {pwdata_bit8_q, pwrite_q, word_address[6:0], pwdata_q[3:0]};

    // access sequence
    reg [1:0] state_q;

    wire access;

    assign access = psel_q & penable_q;

    always @(posedge pclk) begin
        if (!reset_n) begin
            state_q <= STATE_IDLE;
            core_start <= 1'b0;
            apb_prdata <= 32'd0;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
        end else begin
            core_start <= 1'b0;
            apb_pready <= 1'b0;
            case (state_q)
                STATE_IDLE: begin
                    if (access && address_core) begin
                        state_q <= STATE_LAUNCH;
                    end else if (access) begin
                        state_q <= STATE_COMPLETE;
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b0;
                        apb_prdata <= (address_id && !pwrite_q) ? id_value : 32'd0;
                    end
                end
                STATE_LAUNCH: begin
                    if (!core_busy) begin
                        state_q <= STATE_WAIT;
                        core_start <= 1'b1;
                    end
                end
                STATE_WAIT: begin
                    if (core_done || core_error) begin
                        state_q <= STATE_COMPLETE;
                        apb_pready <= 1'b1;
                        apb_pslverr <= core_error | (core_done & core_response[32]);
                        apb_prdata <= (core_done && !pwrite_q) ? core_response[31:0] : 32'd0;
                    end
                end
                default: begin
                    // the registered access phase lags the bus by one cycle, so the state waits
                    // for it to end before the next access is taken
                    if (!penable_q) begin
                        state_q <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

endmodule
