// Combined Tausworthe uniform source (taus88)
module lc_taus88 (
    input clk,
    input load,
    input [31:0] seed1,
    input [31:0] seed2,
    input [31:0] seed3,
    output reg [31:0] uniform
);

reg [31:0] state1;
reg [31:0] state2;
reg [31:0] state3;

// One step of each component
wire [31:0] feedback1 = ((state1 << 13) ^ state1) >> 19;
wire [31:0] feedback2 = ((state2 << 2) ^ state2) >> 25;
wire [31:0] feedback3 = ((state3 << 3) ^ state3) >> 11;
wire [31:0] next1 = ((state1 & 32'hFFFFFFFE) << 12) ^ feedback1;
wire [31:0] next2 = ((state2 & 32'hFFFFFFF8) << 4) ^ feedback2;
wire [31:0] next3 = ((state3 & 32'hFFFFFFF0) << 17) ^ feedback3;

// The uniform always follows a step, so a load never shows the seed itself.
always @(posedge clk) begin
    if (load) begin
        state1 <= seed1;
        state2 <= seed2;
        state3 <= seed3;
    end else begin
        state1 <= next1;
        state2 <= next2;
        state3 <= next3;
    end
    uniform <= next1 ^ next2 ^ next3;
end

endmodule
