// Plain-write simulation model of the 256x128 SRAM macro
module fakeram_256x128 (
    output reg  [127:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [127:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [127:0] memory [0:255];

    // Power-up contents from +fill_256x128=HEX, loaded as in the 256x32 model
    // (+fill_edge=N delays them to the falling edge after the N-th rising edge)
    reg [127:0] fill;
    integer word;
    integer fill_edge;

    initial begin
        if ($value$plusargs("fill_256x128=%h", fill)) begin
            if ($value$plusargs("fill_edge=%d", fill_edge)) begin
                repeat (fill_edge)
                    @(posedge clk);
                @(negedge clk);
            end
            for (word = 0; word < 256; word = word + 1)
                memory[word] = fill;
        end
    end

    // A write stores the word whole, unlike the kit's model, which ORs it into
    // the old word. A read returns the old word on a write cycle.
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in];
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
        end
    end

endmodule
