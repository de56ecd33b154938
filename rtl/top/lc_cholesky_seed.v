// Inverse square root seeds of the refit core, in units of 2^-9
module lc_cholesky_seed (
    input      [3:0] index,
    output reg [8:0] seed
);

    always @(*) begin
        case (index)
            4'd4: seed = 9'd483;
            4'd5: seed = 9'd437;
            4'd6: seed = 9'd402;
            4'd7: seed = 9'd374;
            4'd8: seed = 9'd351;
            4'd9: seed = 9'd332;
            4'd10: seed = 9'd316;
            4'd11: seed = 9'd302;
            4'd12: seed = 9'd290;
            4'd13: seed = 9'd279;
            4'd14: seed = 9'd269;
            default: seed = 9'd260;
        endcase
    end

endmodule
