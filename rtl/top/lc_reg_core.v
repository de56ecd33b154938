// Core end of the register handshake. It survives a core reset, reads the
// core reset as a status and refuses every access that arrives during it with
// an error. After its own reset it waits for the request to fall, so an access
// cut short by a register reset is never taken twice.
module lc_reg_core (
    input  wire        clk_core,
    input  wire        rst_n,
    input  wire        core_rst_n,
    input  wire        request,
    input  wire        request_write,
    input  wire [11:0] request_address,
    input  wire [31:0] request_data,
    output reg         answer,
    output reg         answer_error,
    output reg  [31:0] answer_data,
    output wire        access,
    output reg         access_write,
    output reg  [11:0] access_address,
    output reg  [31:0] access_data,
    input  wire [31:0] read_data,
    input  wire        read_unmapped
);

    localparam DRAIN       = 3'd0;
    localparam IDLE        = 3'd1;
    localparam TAKE        = 3'd2;
    localparam READ_FIRST  = 3'd3;
    localparam READ_SECOND = 3'd4;
    localparam ANSWER      = 3'd5;

    reg  [2:0] state;
    reg        refused;
    wire       request_seen;

    lc_sync_bit u_request_sync (
        .clk      (clk_core),
        .data_in  (request),
        .data_out (request_seen)
    );

    // The access and the refusal are decided in the same cycle from the same
    // reset level, so an access is either applied in full or refused.
    assign access = (state == TAKE) && core_rst_n;

    // handshake state
    always @(posedge clk_core) begin
        if (!rst_n) begin
            state <= DRAIN;
            answer <= 1'b0;
        end else begin
            case (state)
                DRAIN: begin
                    if (!request_seen) begin
                        state <= IDLE;
                    end
                end
                IDLE: begin
                    if (request_seen) begin
                        state <= TAKE;
                    end
                end
                TAKE: begin
                    state <= READ_FIRST;
                end
                READ_FIRST: begin
                    state <= READ_SECOND;
                end
                READ_SECOND: begin
                    answer <= 1'b1;
                    state <= ANSWER;
                end
                default: begin
                    if (!request_seen) begin
                        answer <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // held request
    always @(posedge clk_core) begin
        if ((state == IDLE) && request_seen) begin
            access_write <= request_write;
            access_address <= request_address;
            access_data <= request_data;
        end
    end

    // answer
    always @(posedge clk_core) begin
        if (state == TAKE) begin
            refused <= !core_rst_n;
        end
        if (state == READ_SECOND) begin
            answer_error <= refused || read_unmapped;
            answer_data <= (refused || access_write) ? 32'd0 : read_data;
        end
    end

endmodule
