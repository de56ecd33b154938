// Covariance estimator. We watch one (slice, profile) pair at a time, add the
// outer product of each complete tapped frame into 16 accumulators, one value
// a cycle, and after 2^k frames compare every sum with the target scaled by
// 2^(k+8) in exact integer arithmetic. A pair that shows too few frames within
// the dwell limits is left as not observed, and the next loaded pair is taken
// in round-robin order.
module lc_estimator (
    input  wire         clk_core,
    input  wire         rst_n,
    input  wire         enable,
    input  wire [3:0]   frames_exponent,
    input  wire [15:0]  tolerance,
    input  wire [15:0]  dwell_frames,
    input  wire [15:0]  dwell_kcycles,
    input  wire [255:0] loaded,
    input  wire [3:0]   tap_valid,
    input  wire [7:0]   tap_ant,
    input  wire [23:0]  tap_tag,
    input  wire [63:0]  tap_i,
    input  wire [63:0]  tap_q,
    output reg          target_read,
    output wire [7:0]   target_pair,
    input  wire         target_grant,
    input  wire         target_valid,
    input  wire [255:0] target_data,
    output reg          request_set,
    output wire [7:0]   request_pair,
    output wire         watching,
    output wire [7:0]   watched_pair,
    output wire [31:0]  last_word,
    output wire [31:0]  counts_word
);

    localparam SCAN    = 3'd0;
    localparam READ    = 3'd1;
    localparam WATCH   = 3'd2;
    localparam COMPARE = 3'd3;
    localparam LEAVE   = 3'd4;

    localparam IN_TOLERANCE     = 2'd1;
    localparam OUT_OF_TOLERANCE = 2'd2;
    localparam NOT_OBSERVED     = 2'd3;

    reg  [2:0]   state;
    reg  [7:0]   pair;
    wire         abort;

    // pair scan
    reg  [7:0]   scan_pointer;
    reg  [7:0]   hit_pointer;
    reg          scan_hit;
    wire         take_pair;

    // watched tap
    wire [1:0]   slice;
    reg          sample_valid;
    reg  [1:0]   sample_ant;
    reg  [5:0]   sample_tag;
    reg  [15:0]  sample_i;
    reg  [15:0]  sample_q;

    // frame assembly
    wire         frame_start;
    wire         sample_match;
    reg          frame_open;
    reg  [1:0]   frame_next;
    reg  [63:0]  frame_i;
    reg  [63:0]  frame_q;
    reg          frame_complete;

    // frame count and dwell
    reg  [3:0]   exponent;
    reg  [10:0]  counted;
    wire         frames_done;
    wire         take_frame;
    wire [16:0]  frame_limit;
    wire [16:0]  kcycle_limit;
    reg  [16:0]  frames_shown;
    reg  [9:0]   cycle_prescale;
    reg  [16:0]  kcycles_elapsed;
    wire         frame_expired;
    wire         cycle_expired;
    wire         expired;

    // value pipeline
    reg  [63:0]  operand_i;
    reg  [63:0]  operand_q;
    reg          select_active;
    reg          select_first;
    reg  [3:0]   select_index;
    reg  [3:0]   operand_rows;
    wire [1:0]   row;
    wire [1:0]   column;
    wire         imaginary;
    wire [15:0]  row_re;
    wire [15:0]  row_im;
    wire [15:0]  column_re;
    wire [15:0]  column_im;
    reg  signed [15:0] first_left;
    reg  signed [15:0] first_right;
    reg  signed [15:0] second_left;
    reg  signed [15:0] second_right;
    reg          operand_valid;
    reg          operand_first;
    reg          operand_subtract;
    wire signed [8:0]  first_right_low;
    wire signed [7:0]  first_right_high;
    wire signed [8:0]  second_right_low;
    wire signed [7:0]  second_right_high;
    reg  signed [24:0] first_low;
    reg  signed [23:0] first_high;
    reg  signed [24:0] second_low;
    reg  signed [23:0] second_high;
    reg          product_valid;
    reg          product_first;
    reg          product_subtract;
    wire signed [32:0] first_product;
    wire signed [32:0] second_product;
    reg  signed [32:0] value_sum;
    reg          sum_valid;
    reg          sum_first;
    wire         pipeline_empty;

    // accumulators rotate with the value in work at the head
    reg  [687:0] accumulator;
    wire [42:0]  accumulator_head;
    wire [42:0]  accumulator_base;
    wire [42:0]  accumulated;
    reg  [255:0] target;

    // comparison
    wire         compare_start;
    reg          compare_active;
    reg  [3:0]   compare_index;
    wire [15:0]  target_value;
    wire [16:0]  target_extended;
    reg  [26:0]  compare_target;
    reg          compare_loaded;
    reg          compare_last;
    reg  signed [43:0] difference;
    reg          difference_valid;
    reg          difference_last;
    reg  [33:0]  tolerance_scaled;
    wire signed [43:0] tolerance_bound;
    wire         value_pass;
    wire         compare_end;
    reg          all_pass;

    // outcome
    reg  [1:0]   outcome;
    reg  [7:0]   last_pair;
    reg  [1:0]   last_outcome;
    reg  [9:0]   count_in;
    reg  [9:0]   count_out;
    reg  [9:0]   count_unobserved;

    assign abort = !enable && ((state == READ) || (state == WATCH) || (state == COMPARE));

    // The scan tests one loaded bit a cycle and registers the result, so
    // taking a pair is one cycle behind the pointer.
    always @(posedge clk_core) begin
        if (!rst_n) begin
            scan_pointer <= 8'd0;
            scan_hit <= 1'b0;
        end else if ((state == SCAN) && enable && !scan_hit) begin
            scan_hit <= loaded[scan_pointer];
            hit_pointer <= scan_pointer;
            scan_pointer <= scan_pointer + 8'd1;
        end else begin
            scan_hit <= 1'b0;
        end
    end

    assign take_pair = (state == SCAN) && scan_hit;

    // state
    always @(posedge clk_core) begin
        if (!rst_n) begin
            state <= SCAN;
            target_read <= 1'b0;
        end else if (abort) begin
            state <= SCAN;
            target_read <= 1'b0;
        end else begin
            case (state)
                SCAN: begin
                    if (take_pair) begin
                        target_read <= 1'b1;
                        state <= READ;
                    end
                end
                READ: begin
                    if (target_grant) begin
                        target_read <= 1'b0;
                    end
                    if (target_valid) begin
                        state <= WATCH;
                    end
                end
                WATCH: begin
                    if (expired) begin
                        state <= LEAVE;
                    end else if (compare_start) begin
                        state <= COMPARE;
                    end
                end
                COMPARE: begin
                    if (compare_end) begin
                        state <= LEAVE;
                    end
                end
                default: begin
                    state <= SCAN;
                end
            endcase
        end
    end

    always @(posedge clk_core) begin
        if (take_pair) begin
            pair <= hit_pointer;
        end
    end

    assign target_pair = pair;
    assign request_pair = pair;
    assign watching = (state != SCAN) && (state != LEAVE);
    assign watched_pair = watching ? pair : 8'd0;

    // watched tap, selected before its register
    assign slice = pair[7:6];

    always @(posedge clk_core) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= tap_valid[slice] && (state == WATCH);
        end
        sample_ant <= tap_ant[2*slice +: 2];
        sample_tag <= tap_tag[6*slice +: 6];
        sample_i <= tap_i[16*slice +: 16];
        sample_q <= tap_q[16*slice +: 16];
    end

    // A frame counts only as antennas 0, 1, 2, 3 in order, all with the
    // watched tag. Anything else closes it.
    assign frame_start = sample_valid && (sample_ant == 2'd0) && (state == WATCH);
    assign sample_match = sample_valid && (sample_tag == pair[5:0]) && ((sample_ant == 2'd0) || (frame_open && (sample_ant == frame_next)));

    always @(posedge clk_core) begin
        if (!rst_n || (state != WATCH)) begin
            frame_open <= 1'b0;
            frame_complete <= 1'b0;
        end else begin
            if (sample_valid) begin
                frame_open <= sample_match && (sample_ant != 2'd3);
            end
            frame_complete <= sample_match && (sample_ant == 2'd3);
        end
    end

    // One slot per antenna, each with its own constant select, so that every
    // write is a plain enable and no shifter stands in the frame store.
    integer slot;

    always @(posedge clk_core) begin
        if (sample_valid) begin
            frame_next <= sample_ant + 2'd1;
        end
        for (slot = 0; slot < 4; slot = slot + 1) begin
            if (sample_match && (sample_ant == slot[1:0])) begin
                frame_i[16*slot +: 16] <= sample_i;
                frame_q[16*slot +: 16] <= sample_q;
            end
        end
    end

    // frame count
    assign frames_done = (counted == (11'd1 << exponent));
    assign take_frame = (state == WATCH) && frame_complete && !select_active && !frames_done && !expired;

    always @(posedge clk_core) begin
        if (target_valid && (state == READ)) begin
            exponent <= frames_exponent;
        end
        if (state == READ) begin
            counted <= 11'd0;
        end else if (take_frame) begin
            counted <= counted + 11'd1;
        end
    end

    // Dwell limits, compared live so that a new limit applies to the pair
    // being watched. A limit of 0 reads as 65,536.
    assign frame_limit = {(dwell_frames == 16'd0), dwell_frames};
    assign kcycle_limit = {(dwell_kcycles == 16'd0), dwell_kcycles};
    assign frame_expired = frame_start && (frames_shown >= frame_limit);
    assign cycle_expired = (kcycles_elapsed >= kcycle_limit);
    assign expired = (state == WATCH) && !frames_done && (frame_expired || cycle_expired);

    always @(posedge clk_core) begin
        if (state == READ) begin
            frames_shown <= 17'd0;
            cycle_prescale <= 10'd0;
            kcycles_elapsed <= 17'd0;
        end else if (state == WATCH) begin
            if (frame_start) begin
                frames_shown <= frames_shown + 17'd1;
            end
            cycle_prescale <= cycle_prescale + 10'd1;
            if (cycle_prescale == 10'd1023) begin
                kcycles_elapsed <= kcycles_elapsed + 17'd1;
            end
        end
    end

    // value select, one of 16 a cycle
    always @(posedge clk_core) begin
        if (!rst_n || (state != WATCH)) begin
            select_active <= 1'b0;
            select_index <= 4'd0;
        end else if (take_frame) begin
            select_active <= 1'b1;
            select_index <= 4'd0;
        end else if (select_active) begin
            select_active <= (select_index != 4'd15);
            select_index <= select_index + 4'd1;
        end
    end

    always @(posedge clk_core) begin
        if (take_frame) begin
            operand_i <= frame_i;
            operand_q <= frame_q;
            select_first <= (counted == 11'd0);
        end
    end

    // Values 0 to 3 are the diagonal, then real and imaginary parts of
    // entries (1,0), (2,0), (2,1), (3,0), (3,1), (3,2).
    always @(*) begin
        case (select_index[3:1])
            3'd2: operand_rows = {2'd1, 2'd0};
            3'd3: operand_rows = {2'd2, 2'd0};
            3'd4: operand_rows = {2'd2, 2'd1};
            3'd5: operand_rows = {2'd3, 2'd0};
            3'd6: operand_rows = {2'd3, 2'd1};
            3'd7: operand_rows = {2'd3, 2'd2};
            default: operand_rows = {select_index[1:0], select_index[1:0]};
        endcase
    end

    assign row = operand_rows[3:2];
    assign column = operand_rows[1:0];
    assign imaginary = select_index[0] && (select_index[3:2] != 2'd0);
    assign row_re = operand_i[16*row +: 16];
    assign row_im = operand_q[16*row +: 16];
    assign column_re = operand_i[16*column +: 16];
    assign column_im = operand_q[16*column +: 16];

    // operands: re = ri rj + ii ij, im = ii rj - ri ij
    always @(posedge clk_core) begin
        operand_valid <= select_active && (state == WATCH);
        operand_first <= select_first;
        operand_subtract <= imaginary;
        first_left <= imaginary ? row_im : row_re;
        first_right <= column_re;
        second_left <= imaginary ? row_re : row_im;
        second_right <= column_im;
    end

    // Each 16x16 product is split into two 16x8 halves here and joined in the
    // next stage, to keep the multiply inside one cycle at the slow corner.
    assign first_right_low = {1'b0, first_right[7:0]};
    assign first_right_high = first_right[15:8];
    assign second_right_low = {1'b0, second_right[7:0]};
    assign second_right_high = second_right[15:8];

    always @(posedge clk_core) begin
        product_valid <= operand_valid && (state == WATCH);
        product_first <= operand_first;
        product_subtract <= operand_subtract;
        first_low <= first_left * first_right_low;
        first_high <= first_left * first_right_high;
        second_low <= second_left * second_right_low;
        second_high <= second_left * second_right_high;
    end

    // join and sum
    assign first_product = {first_high[23], first_high, 8'd0} + {{8{first_low[24]}}, first_low};
    assign second_product = {second_high[23], second_high, 8'd0} + {{8{second_low[24]}}, second_low};

    always @(posedge clk_core) begin
        sum_valid <= product_valid && (state == WATCH);
        sum_first <= product_first;
        value_sum <= product_subtract ? (first_product - second_product) : (first_product + second_product);
    end

    assign pipeline_empty = !select_active && !operand_valid && !product_valid && !sum_valid;

    // The first frame of a pair overwrites the sums of the last pair, so the
    // accumulators need no clear.
    assign accumulator_head = accumulator[42:0];
    assign accumulator_base = sum_first ? 43'd0 : accumulator_head;
    assign accumulated = accumulator_base + {{10{value_sum[32]}}, value_sum};

    always @(posedge clk_core) begin
        if (sum_valid) begin
            accumulator <= {accumulated, accumulator[687:43]};
        end else if (compare_loaded) begin
            accumulator <= {accumulator_head, accumulator[687:43]};
        end
    end

    always @(posedge clk_core) begin
        if ((state == READ) && target_valid) begin
            target <= target_data;
        end
    end

    // compare, one value a cycle
    assign compare_start = (state == WATCH) && frames_done && pipeline_empty;

    always @(posedge clk_core) begin
        if (!rst_n || abort) begin
            compare_active <= 1'b0;
            compare_index <= 4'd0;
        end else if (compare_start) begin
            compare_active <= 1'b1;
            compare_index <= 4'd0;
        end else if (compare_active) begin
            compare_active <= (compare_index != 4'd15);
            compare_index <= compare_index + 4'd1;
        end
    end

    // Diagonal targets are unsigned, the others signed. The accumulators
    // rotate one cycle behind the index, so the head meets its target.
    assign target_value = target[16*compare_index +: 16];
    assign target_extended = (compare_index < 4'd4) ? {1'b0, target_value} : {target_value[15], target_value};

    always @(posedge clk_core) begin
        compare_loaded <= compare_active && !abort;
        compare_last <= compare_active && (compare_index == 4'd15);
        compare_target <= {{10{target_extended[16]}}, target_extended} << exponent;
    end

    always @(posedge clk_core) begin
        difference_valid <= compare_loaded && !abort;
        difference_last <= compare_last;
        difference <= {accumulator_head[42], accumulator_head} - {{9{compare_target[26]}}, compare_target, 8'd0};
    end

    always @(posedge clk_core) begin
        if (compare_start) begin
            tolerance_scaled <= {10'd0, tolerance, 8'd0} << exponent;
        end
    end

    assign tolerance_bound = {10'd0, tolerance_scaled};
    assign value_pass = (difference <= tolerance_bound) && (difference >= -tolerance_bound);
    assign compare_end = (state == COMPARE) && difference_valid && difference_last;

    always @(posedge clk_core) begin
        if (compare_start) begin
            all_pass <= 1'b1;
        end else if (difference_valid) begin
            all_pass <= all_pass && value_pass;
        end
    end

    // outcome
    always @(posedge clk_core) begin
        if (expired) begin
            outcome <= NOT_OBSERVED;
        end else if (compare_end) begin
            outcome <= (all_pass && value_pass) ? IN_TOLERANCE : OUT_OF_TOLERANCE;
        end
    end

    always @(posedge clk_core) begin
        if (!rst_n) begin
            request_set <= 1'b0;
            last_pair <= 8'd0;
            last_outcome <= 2'd0;
            count_in <= 10'd0;
            count_out <= 10'd0;
            count_unobserved <= 10'd0;
        end else begin
            request_set <= (state == LEAVE) && (outcome == OUT_OF_TOLERANCE);
            if (state == LEAVE) begin
                last_pair <= pair;
                last_outcome <= outcome;
                case (outcome)
                    IN_TOLERANCE: count_in <= count_in + 10'd1;
                    OUT_OF_TOLERANCE: count_out <= count_out + 10'd1;
                    default: count_unobserved <= count_unobserved + 10'd1;
                endcase
            end
        end
    end

    assign last_word = {22'd0, last_outcome, last_pair};
    assign counts_word = {2'd0, count_unobserved, count_out, count_in};

endmodule
