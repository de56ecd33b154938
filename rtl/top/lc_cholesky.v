// Refit arithmetic core. It factors A = 32 T of a captured 4x4 Hermitian target
// column by column into the lower-triangular L with L L^H = A, keeping pivots
// above their threshold, zeroing those within it and rejecting the target
// otherwise. Every product goes through one pipelined 25x9 multiplier into a
// 53-bit accumulator, three passes per 25x25 product, and a Newton iteration on
// the normalized pivot gives its inverse square root, so no divider is needed.
module lc_cholesky (
    input          clk,
    input          rst_n,
    input          start,
    input  [255:0] target,
    output         busy,
    output         done,
    output         reject,
    output [383:0] factor
);

    // Steps
    localparam IDLE = 5'd0;
    localparam THRESHOLD = 5'd1;
    localparam PIVOT = 5'd2;
    localparam COMPARE = 5'd3;
    localparam RESTORE = 5'd4;
    localparam WIDEN = 5'd5;
    localparam EXPONENT = 5'd6;
    localparam NORMALIZE = 5'd7;
    localparam SEED = 5'd8;
    localparam SQUARE = 5'd9;
    localparam CORRECTION = 5'd10;
    localparam UPDATE = 5'd11;
    localparam DIAGONAL = 5'd12;
    localparam RECIPROCAL = 5'd13;
    localparam SUM = 5'd14;
    localparam SCALE = 5'd15;
    localparam ZERO = 5'd16;
    localparam BOUND = 5'd17;
    localparam TEST = 5'd18;
    localparam CLEAR = 5'd19;
    localparam REJECT = 5'd20;

    // Multiplicand sources
    localparam X_ZERO = 3'd0;
    localparam X_LOWER = 3'd1;
    localparam X_MATCH = 3'd2;
    localparam X_PARTIAL = 3'd3;
    localparam X_SCALED = 3'd4;
    localparam X_ESTIMATE = 3'd5;
    localparam X_RECIPROCAL = 3'd6;
    localparam X_TARGET_SCALE = 3'd7;

    // Multiplier sources
    localparam Y_SLOT = 3'd0;
    localparam Y_PARTIAL = 3'd1;
    localparam Y_SCALED = 3'd2;
    localparam Y_ESTIMATE = 3'd3;
    localparam Y_RECIPROCAL_SCALE = 3'd4;

    // Accumulator start values
    localparam START_ZERO = 3'd0;
    localparam START_THRESHOLD = 3'd1;
    localparam START_BOUND = 3'd2;
    localparam START_NEWTON = 3'd3;
    localparam START_DIAGONAL = 3'd4;
    localparam START_RECIPROCAL = 3'd5;
    localparam START_ROW = 3'd6;

    // Window shifts
    localparam SHIFT_NORMALIZE = 3'd0;
    localparam SHIFT_NEWTON = 3'd1;
    localparam SHIFT_DIAGONAL = 3'd2;
    localparam SHIFT_RECIPROCAL = 3'd3;
    localparam SHIFT_SCALE = 3'd4;
    localparam SHIFT_BOUND = 3'd5;
    localparam SHIFT_CHECK = 3'd6;

    localparam [23:0] ZERO_COEFFICIENT = 24'h000800;

    reg  [4:0]  step;
    reg         draining;
    reg  [2:0]  term;
    reg  [1:0]  pass;
    reg  [1:0]  column;
    reg  [1:0]  row;
    reg         part;
    reg  [1:0]  iteration;
    reg         checking;
    reg         unbounded;
    reg  [3:0]  exponent;
    reg  [24:0] partial;
    reg  [24:0] scaled;
    reg  [24:0] estimate;
    reg  [23:0] reciprocal [0:2];
    reg  [23:0] reciprocal_term;
    reg         busy_register;
    reg         done_register;
    reg         reject_register;

    // Target values, then coefficients as round(l * 2^12) + 2^11
    reg  [15:0] diagonal_store [0:3];
    reg  [23:0] entry_store [0:11];

    // Issue decode
    reg         issue;
    reg         last;
    reg  [2:0]  x_source;
    reg  [3:0]  x_entry;
    reg  [2:0]  y_source;
    reg  [3:0]  y_slot;
    reg         y_raw;
    reg         negate_term;
    reg         magnitude;
    reg         shift_four;
    reg  [2:0]  start_code;

    // Term t > 0 of a sum is product t-1, two for each inner column k = (t-1)/2
    wire [2:0]  product_number = term - 3'd1;
    wire [1:0]  inner = product_number[2:1];
    wire        second = product_number[0];
    wire [2:0]  term_count = (step == TEST) ? 3'd5 : (step == WIDEN) ? 3'd2 :
                             (step == THRESHOLD || step == PIVOT || step == SUM) ? {column, 1'b1} : 3'd1;

    // Entry number of row r, column c (r > c) is r(r-1)/2 + c
    function [3:0] entry;
        input [1:0] entry_row;
        input [1:0] entry_column;
        input       entry_part;
        reg   [2:0] number;
        begin
            number = (entry_row == 2'd1) ? 3'd0 : (entry_row == 2'd2) ? 3'd1 + entry_column : 3'd3 + entry_column;
            entry = {number, entry_part};
        end
    endfunction

    // Groups that accumulate onto the pivot instead of starting afresh
    wire continues = (step == COMPARE) || (step == RESTORE) || (step == WIDEN);

    wire grouped = (step == THRESHOLD) || (step == PIVOT) || (step == COMPARE) || (step == RESTORE) ||
                   (step == WIDEN) || (step == SQUARE) || (step == CORRECTION) || (step == UPDATE) ||
                   (step == DIAGONAL) || (step == RECIPROCAL) || (step == SUM) || (step == SCALE) ||
                   (step == BOUND) || (step == TEST);

    always @(*) begin
        issue = grouped && !draining;
        last = (pass == 2'd2) && (term == term_count - 3'd1);
        x_source = X_ZERO;
        x_entry = 4'd0;
        y_source = Y_SLOT;
        y_slot = 4'd0;
        y_raw = 1'b0;
        negate_term = 1'b0;
        magnitude = 1'b0;
        shift_four = 1'b0;
        start_code = START_ZERO;
        case (step)
            THRESHOLD: begin
                start_code = START_THRESHOLD;
                if (term != 3'd0) begin
                    x_source = X_RECIPROCAL;
                    y_slot = 4'd4 + entry(column, inner, second);
                    magnitude = 1'b1;
                end
            end
            PIVOT: begin
                if (term == 3'd0) begin
                    x_source = X_TARGET_SCALE;
                    y_slot = {2'd0, column};
                    y_raw = 1'b1;
                end else begin
                    x_source = X_MATCH;
                    y_slot = 4'd4 + entry(column, inner, second);
                    negate_term = 1'b1;
                end
            end
            COMPARE: begin
                x_source = X_PARTIAL;
                y_source = Y_PARTIAL;
                negate_term = 1'b1;
                shift_four = 1'b1;
            end
            RESTORE, WIDEN: begin
                x_source = X_PARTIAL;
                y_source = Y_PARTIAL;
                shift_four = 1'b1;
            end
            SQUARE: begin
                x_source = X_ESTIMATE;
                y_source = Y_ESTIMATE;
            end
            CORRECTION: begin
                x_source = X_SCALED;
                y_source = Y_PARTIAL;
                negate_term = 1'b1;
                start_code = START_NEWTON;
            end
            UPDATE: begin
                x_source = X_ESTIMATE;
                y_source = Y_PARTIAL;
            end
            DIAGONAL: begin
                x_source = X_SCALED;
                y_source = Y_ESTIMATE;
                start_code = START_DIAGONAL;
            end
            RECIPROCAL: begin
                x_source = X_ESTIMATE;
                y_source = Y_RECIPROCAL_SCALE;
                start_code = START_RECIPROCAL;
            end
            SUM: begin
                if (term == 3'd0) begin
                    x_source = X_TARGET_SCALE;
                    y_slot = 4'd4 + entry(row, column, part);
                    y_raw = 1'b1;
                end else begin
                    x_source = X_LOWER;
                    x_entry = entry(row, inner, part ^ second);
                    y_slot = 4'd4 + entry(column, inner, second);
                    negate_term = ~(part & second);
                end
            end
            SCALE: begin
                x_source = X_PARTIAL;
                y_source = Y_ESTIMATE;
                start_code = START_ROW;
            end
            BOUND: begin
                x_source = X_PARTIAL;
                y_source = Y_PARTIAL;
                start_code = START_BOUND;
            end
            TEST: begin
                case (term)
                    3'd0: begin
                        x_source = X_SCALED;
                        y_source = Y_SCALED;
                        shift_four = 1'b1;
                    end
                    3'd1: begin
                        x_source = X_PARTIAL;
                        y_source = Y_PARTIAL;
                        shift_four = 1'b1;
                    end
                    3'd2: begin
                        x_source = X_ESTIMATE;
                        y_slot = {2'd0, row};
                        y_raw = 1'b1;
                        negate_term = 1'b1;
                    end
                    default: begin
                        x_source = X_ESTIMATE;
                        y_source = Y_ESTIMATE;
                        negate_term = 1'b1;
                        shift_four = 1'b1;
                    end
                endcase
            end
            default: ;
        endcase
    end

    // Slot read ports, with the coefficient bias taken off after the selection
    wire [16*25-1:0] raw_values;

    genvar index;
    generate
        for (index = 0; index < 4; index = index + 1) begin : diagonal_read
            assign raw_values[25*index +: 25] = {1'b0, diagonal_store[index], 8'd0};
        end
        for (index = 0; index < 12; index = index + 1) begin : entry_read
            assign raw_values[25*(index+4) +: 25] = {entry_store[index][23], entry_store[index]};
        end
    endgenerate

    // The first factor of a row sum is always entry 2,0 or 3,0 or 3,1
    reg  [23:0] lower_entry;

    always @(*) begin
        case (x_entry)
            4'd2: lower_entry = entry_store[2];
            4'd3: lower_entry = entry_store[3];
            4'd6: lower_entry = entry_store[6];
            4'd7: lower_entry = entry_store[7];
            4'd8: lower_entry = entry_store[8];
            default: lower_entry = entry_store[9];
        endcase
    end

    wire [24:0] slot_y = raw_values[25*y_slot +: 25];
    wire [24:0] coefficient_x = {lower_entry[23], lower_entry} - 25'd2048;
    wire [24:0] coefficient_y = slot_y - 25'd2048;

    always @(*) begin
        case (inner)
            2'd0: reciprocal_term = reciprocal[0];
            2'd1: reciprocal_term = reciprocal[1];
            default: reciprocal_term = reciprocal[2];
        endcase
    end

    reg  [24:0] x_value;
    reg  [24:0] y_value;

    always @(*) begin
        case (x_source)
            X_LOWER: x_value = coefficient_x;
            X_MATCH: x_value = y_value;
            X_PARTIAL: x_value = partial;
            X_SCALED: x_value = scaled;
            X_ESTIMATE: x_value = estimate;
            X_RECIPROCAL: x_value = {1'b0, reciprocal_term};
            X_TARGET_SCALE: x_value = 25'h0200000;
            default: x_value = 25'd0;
        endcase
    end

    always @(*) begin
        case (y_source)
            Y_PARTIAL: y_value = partial;
            Y_SCALED: y_value = scaled;
            Y_ESTIMATE: y_value = estimate;
            Y_RECIPROCAL_SCALE: y_value = 25'h0001000;
            default: y_value = y_raw ? slot_y : coefficient_y;
        endcase
    end

    // Three passes per product: bits 7 to 0 and 15 to 8 unsigned, then 24 to 16 signed
    reg  [8:0]  y_part;
    wire [33:0] product;

    always @(*) begin
        case (pass)
            2'd0: y_part = {1'b0, y_value[7:0]};
            2'd1: y_part = {1'b0, y_value[15:8]};
            default: y_part = y_value[24:16];
        endcase
    end

    lc_cholesky_multiplier u_multiplier (
        .clk          (clk),
        .multiplicand (x_value),
        .multiplier   (y_part),
        .product      (product)
    );

    // Control travelling with each pass
    reg         issued_valid;
    reg         issued_start;
    reg  [2:0]  issued_code;
    reg         issued_negate;
    reg  [2:0]  issued_align;
    reg         product_valid;
    reg         product_start;
    reg  [2:0]  product_code;
    reg         product_negate;
    reg  [2:0]  product_align;

    always @(posedge clk) begin
        if (!rst_n) begin
            issued_valid <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            issued_valid <= issue;
            product_valid <= issued_valid;
        end
    end

    always @(posedge clk) begin
        issued_start <= (term == 3'd0) && (pass == 2'd0) && !continues;
        issued_code <= start_code;
        issued_negate <= magnitude ? y_value[24] : negate_term;
        issued_align <= {pass, 1'b0} + {2'd0, shift_four};
        product_start <= issued_start;
        product_code <= issued_code;
        product_negate <= issued_negate;
        product_align <= issued_align;
    end

    wire settled = !issued_valid && !product_valid;

    // Start values
    reg  [52:0] start_value;

    always @(*) begin
        case (product_code)
            START_THRESHOLD: start_value = (53'd1 << 37) | (53'd1 << 25);
            START_BOUND: start_value = 53'd1 << 22;
            START_NEWTON: start_value = 53'd3 << 45;
            START_DIAGONAL: start_value = ((53'd1 << 45) | (53'd1 << 33)) >> exponent;
            START_RECIPROCAL: start_value = (53'd1 << 9) << exponent;
            START_ROW: start_value = (53'd1 << 34) | (53'd1 << 22);
            default: start_value = 53'd0;
        endcase
    end

    wire [52:0] accumulator;

    lc_cholesky_accumulator u_accumulator (
        .clk         (clk),
        .enable      (product_valid),
        .start       (product_start),
        .start_value (start_value),
        .negate      (product_negate),
        .align       (product_align),
        .product     (product),
        .value       (accumulator)
    );

    wire positive = !accumulator[52] && (accumulator != 53'd0);
    wire negative = accumulator[52];

    // Window into the work registers and the coefficient stores
    reg  [2:0]  shift_code;
    reg  [4:0]  offset;
    wire [24:0] window_value;
    wire [23:0] window_coefficient;
    wire        value_fits;
    wire        coefficient_fits;

    always @(*) begin
        case (step)
            NORMALIZE: shift_code = SHIFT_NORMALIZE;
            DIAGONAL: shift_code = SHIFT_DIAGONAL;
            RECIPROCAL: shift_code = SHIFT_RECIPROCAL;
            SUM: shift_code = checking ? SHIFT_CHECK : SHIFT_SCALE;
            BOUND: shift_code = SHIFT_BOUND;
            default: shift_code = SHIFT_NEWTON;
        endcase
        // Offsets are the shift less 6
        case (shift_code)
            SHIFT_NORMALIZE: offset = {exponent, 1'b0} - 5'd6;
            SHIFT_DIAGONAL: offset = 5'd28 - {1'b0, exponent};
            SHIFT_RECIPROCAL: offset = 5'd3 + {1'b0, exponent};
            SHIFT_SCALE: offset = 5'd5 + {1'b0, exponent};
            SHIFT_BOUND: offset = 5'd16;
            SHIFT_CHECK: offset = 5'd20;
            default: offset = 5'd17;
        endcase
    end

    lc_cholesky_window u_window (
        .upper            (accumulator[52:6]),
        .offset           (offset),
        .value            (window_value),
        .coefficient      (window_coefficient),
        .value_fits       (value_fits),
        .coefficient_fits (coefficient_fits)
    );

    // Normalization exponent from the leading pair of pivot bits
    reg  [3:0]  leading;
    integer     bit_pair;

    always @(*) begin
        leading = 4'd3;
        for (bit_pair = 4; bit_pair < 12; bit_pair = bit_pair + 1) begin
            if (accumulator[2*bit_pair+22] || accumulator[2*bit_pair+23]) begin
                leading = bit_pair[3:0];
            end
        end
    end

    wire [8:0]  seed;

    lc_cholesky_seed u_seed (
        .index (scaled[23:20]),
        .seed  (seed)
    );

    // Sequencing
    wire        finish = grouped && draining && settled;
    reg         write_entry;
    reg         write_diagonal;
    reg         clear_column;
    reg         clear_all;

    always @(*) begin
        write_entry = finish && (step == SCALE) && coefficient_fits;
        write_diagonal = finish && (step == DIAGONAL);
        clear_column = (step == CLEAR);
        clear_all = (step == REJECT);
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            step <= IDLE;
            draining <= 1'b0;
            term <= 3'd0;
            pass <= 2'd0;
            busy_register <= 1'b0;
            done_register <= 1'b0;
            reject_register <= 1'b0;
        end else begin
            done_register <= 1'b0;

            if (issue) begin
                pass <= (pass == 2'd2) ? 2'd0 : pass + 2'd1;
                if (pass == 2'd2) begin
                    term <= term + 3'd1;
                end
                if (last) begin
                    draining <= 1'b1;
                    term <= 3'd0;
                end
            end

            if (finish) begin
                draining <= 1'b0;
            end

            case (step)
                IDLE: begin
                    if (start) begin
                        step <= THRESHOLD;
                        busy_register <= 1'b1;
                        reject_register <= 1'b0;
                        column <= 2'd0;
                    end
                end
                THRESHOLD: begin
                    if (finish) begin
                        step <= PIVOT;
                    end
                end
                PIVOT: begin
                    if (finish) begin
                        step <= unbounded ? ZERO : COMPARE;
                    end
                end
                COMPARE: begin
                    if (finish) begin
                        step <= positive ? RESTORE : WIDEN;
                    end
                end
                RESTORE: begin
                    if (finish) begin
                        step <= EXPONENT;
                    end
                end
                WIDEN: begin
                    if (finish) begin
                        step <= negative ? REJECT : ZERO;
                    end
                end
                EXPONENT: begin
                    step <= NORMALIZE;
                end
                NORMALIZE: begin
                    step <= SEED;
                    iteration <= 2'd0;
                end
                SEED: begin
                    step <= SQUARE;
                end
                SQUARE: begin
                    if (finish) begin
                        step <= CORRECTION;
                    end
                end
                CORRECTION: begin
                    if (finish) begin
                        step <= UPDATE;
                    end
                end
                UPDATE: begin
                    if (finish) begin
                        iteration <= iteration + 2'd1;
                        step <= (iteration == 2'd2) ? DIAGONAL : SQUARE;
                    end
                end
                DIAGONAL: begin
                    if (finish) begin
                        if (column == 2'd3) begin
                            step <= IDLE;
                            busy_register <= 1'b0;
                            done_register <= 1'b1;
                        end else begin
                            step <= RECIPROCAL;
                        end
                    end
                end
                RECIPROCAL: begin
                    if (finish) begin
                        step <= SUM;
                        row <= column + 2'd1;
                        part <= 1'b0;
                        checking <= 1'b0;
                    end
                end
                SUM: begin
                    if (finish) begin
                        if (!checking) begin
                            step <= value_fits ? SCALE : REJECT;
                        end else if (!part) begin
                            part <= 1'b1;
                        end else begin
                            step <= TEST;
                        end
                    end
                end
                SCALE: begin
                    if (finish) begin
                        if (!coefficient_fits) begin
                            step <= REJECT;
                        end else if (!part) begin
                            step <= SUM;
                            part <= 1'b1;
                        end else if (row == 2'd3) begin
                            column <= column + 2'd1;
                            step <= THRESHOLD;
                        end else begin
                            step <= SUM;
                            row <= row + 2'd1;
                            part <= 1'b0;
                        end
                    end
                end
                ZERO: begin
                    step <= (unbounded || column == 2'd3) ? CLEAR : BOUND;
                end
                BOUND: begin
                    if (finish) begin
                        step <= SUM;
                        row <= column + 2'd1;
                        part <= 1'b0;
                        checking <= 1'b1;
                    end
                end
                TEST: begin
                    if (finish) begin
                        if (positive) begin
                            step <= REJECT;
                        end else if (row == 2'd3) begin
                            step <= CLEAR;
                        end else begin
                            step <= SUM;
                            row <= row + 2'd1;
                            part <= 1'b0;
                        end
                    end
                end
                CLEAR: begin
                    if (column == 2'd3) begin
                        step <= IDLE;
                        busy_register <= 1'b0;
                        done_register <= 1'b1;
                    end else begin
                        column <= column + 2'd1;
                        step <= THRESHOLD;
                    end
                end
                REJECT: begin
                    step <= IDLE;
                    busy_register <= 1'b0;
                    done_register <= 1'b1;
                    reject_register <= 1'b1;
                end
                default: begin
                    step <= IDLE;
                end
            endcase
        end
    end

    // Work registers. The threshold root waits in partial until the Newton steps or
    // the bound need it, and in a zero column the three hold the scaled sums and the bound.
    always @(posedge clk) begin
        if (finish && step == THRESHOLD) begin
            unbounded <= |accumulator[52:48];
        end
        if (step == EXPONENT) begin
            exponent <= leading;
        end
        if (step == NORMALIZE || (finish && step == SUM && checking && !part)) begin
            scaled <= window_value;
        end
        if (step == SEED) begin
            estimate <= {2'd0, seed, 14'd0};
        end
        if (finish && step == UPDATE) begin
            estimate <= window_value;
        end
        if (finish && step == BOUND) begin
            estimate <= {window_coefficient[23], window_coefficient};
        end
        if (finish && step == THRESHOLD) begin
            partial <= {2'd0, accumulator[47:25]};
        end
        if (finish && (step == SQUARE || step == CORRECTION || (step == SUM && (!checking || part)))) begin
            partial <= window_value;
        end
    end

    // Reciprocals for later thresholds, zero for a zero column
    generate
        for (index = 0; index < 3; index = index + 1) begin : reciprocal_write
            always @(posedge clk) begin
                if (finish && step == RECIPROCAL && column == index) begin
                    reciprocal[index] <= window_value[23:0];
                end
                if (step == ZERO && column == index) begin
                    reciprocal[index] <= 24'd0;
                end
            end
        end
    endgenerate

    // Coefficient stores
    wire [3:0]  write_number = entry(row, column, part);

    generate
        for (index = 0; index < 4; index = index + 1) begin : diagonal_write
            always @(posedge clk) begin
                if (start && step == IDLE) begin
                    diagonal_store[index] <= target[16*index +: 16];
                end else if (clear_all || (clear_column && column == index)) begin
                    diagonal_store[index] <= ZERO_COEFFICIENT[23:8];
                end else if (write_diagonal && column == index) begin
                    diagonal_store[index] <= window_coefficient[23:8];
                end
            end
        end
        for (index = 0; index < 12; index = index + 1) begin : entry_write
            localparam [1:0] ENTRY_COLUMN = (index < 4) ? 2'd0 : (index < 6) ? 2'd1 :
                                            (index < 8) ? 2'd0 : (index < 10) ? 2'd1 : 2'd2;
            always @(posedge clk) begin
                if (start && step == IDLE) begin
                    entry_store[index] <= {target[16*(index+4) +: 16], 8'd0};
                end else if (clear_all || (clear_column && column == ENTRY_COLUMN)) begin
                    entry_store[index] <= ZERO_COEFFICIENT;
                end else if (write_entry && write_number == index) begin
                    entry_store[index] <= window_coefficient;
                end
            end
        end
    endgenerate

    // Factor rows, zero above the diagonal
    generate
        for (index = 0; index < 4; index = index + 1) begin : diagonal_factor
            assign factor[96*index + 24*index +: 24] = {12'd0, diagonal_store[index][15:4]};
        end
        for (index = 0; index < 12; index = index + 2) begin : entry_factor
            localparam integer ENTRY_ROW = (index < 2) ? 1 : (index < 6) ? 2 : 3;
            localparam integer ENTRY_COLUMN = (index < 4) ? 0 : (index < 6) ? 1 :
                                              (index < 8) ? 0 : (index < 10) ? 1 : 2;
            assign factor[96*ENTRY_ROW + 24*ENTRY_COLUMN +: 24] = {entry_store[index+1][23:12], entry_store[index][23:12]};
        end
    endgenerate

    assign factor[95:24] = 72'd0;
    assign factor[191:144] = 48'd0;
    assign factor[287:264] = 24'd0;

    assign busy = busy_register;
    assign done = done_register;
    assign reject = reject_register;

endmodule
