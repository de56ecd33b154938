// Register port, host end of the four-phase handshake on clk_reg
module lc_reg_port (
    input  wire        clk_reg,
    input  wire        rst_n,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg         reg_err,
    output reg  [31:0] reg_rdata,
    output reg         request,
    output reg         request_write,
    output reg  [11:0] request_address,
    output reg  [31:0] request_data,
    input  wire        answer,
    input  wire        answer_error,
    input  wire [31:0] answer_data
);

    localparam IDLE = 2'd0;
    localparam WAIT = 2'd1;
    localparam DONE = 2'd2;

    reg  [1:0] state;
    wire       answer_seen;
    wire       start;

    lc_sync_bit u_answer_sync (
        .clk      (clk_reg),
        .data_in  (answer),
        .data_out (answer_seen)
    );

    // A new access waits until the core has dropped its last answer.
    assign start = (state == IDLE) && reg_req && !answer_seen;

    // handshake state
    always @(posedge clk_reg) begin
        if (!rst_n) begin
            state <= IDLE;
            request <= 1'b0;
            reg_ack <= 1'b0;
            reg_err <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        request <= 1'b1;
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (answer_seen) begin
                        request <= 1'b0;
                        reg_ack <= 1'b1;
                        reg_err <= answer_error;
                        reg_rdata <= answer_data;
                        state <= DONE;
                    end
                end
                default: begin
                    if (!reg_req && !answer_seen) begin
                        reg_ack <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Address, data and direction stay still while request is high, so the
    // core can take them once its synchronized request rises.
    always @(posedge clk_reg) begin
        if (start) begin
            request_write <= reg_we;
            request_address <= reg_addr;
            request_data <= reg_wdata;
        end
    end

endmodule
