module sbst_cordic (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               enable,
    input  logic               start,
    input  logic               vectoring,
    input  logic signed [42:0] x_in,
    input  logic signed [42:0] y_in,
    input  logic signed [19:0] z_in,
    input  logic               rotation_flip,
    output logic signed [42:0] x_out,
    output logic signed [42:0] y_out,
    output logic signed [19:0] z_out
);

    // Each iteration takes two cycles, the shift in the first and the add in the second, so the
    // 43-bit adds do not follow the shifter in one cycle. Two operations share the loop: one is
    // shifted while the other is added. An operation started in cycle t shows its result in cycle
    // t + 33, a second one started in cycle t + 1 shows it in cycle t + 34. A start overwrites the
    // operation that would have entered the shift stage.
    localparam int ITERATIONS = 16;

    // shift stage registers
    logic signed [42:0] x_shift;
    logic signed [42:0] y_shift;
    logic signed [19:0] z_shift;
    logic               mode_shift;
    logic [4:0]         step_shift;

    // add stage registers
    logic signed [42:0] x_add;
    logic signed [42:0] y_add;
    logic signed [19:0] z_add;
    logic signed [42:0] x_shifted;
    logic signed [42:0] y_shifted;
    logic               mode_add;
    logic [4:0]         step_add;
    logic               turn_add;

    // quadrant correction on load; in rotation the caller decides the flip a cycle early,
    // because the angle compare ahead of the 43-bit negation did not fit one period
    logic               flip;
    logic signed [42:0] x_load;
    logic signed [42:0] y_load;
    logic signed [19:0] z_load;

    assign flip = vectoring ? x_in[42] : rotation_flip;
    assign x_load = flip ? -x_in : x_in;
    assign y_load = flip ? -y_in : y_in;

    always_comb begin
        if (vectoring) begin
            z_load = flip ? 20'sh80000 : 20'sh00000;
        end else begin
            z_load = {z_in[19] ^ flip, z_in[18:0]};
        end
    end

    // shift stage: a finished operation passes with zero operands
    logic signed [42:0] x_shifted_full;
    logic signed [42:0] y_shifted_full;
    logic [19:0]        angle_next;
    logic               turn_next;
    logic [19:0]        z_operand;
    logic signed [19:0] z_step;

    assign x_shifted_full = x_shift >>> step_shift[3:0];
    assign y_shifted_full = y_shift >>> step_shift[3:0];
    assign turn_next = mode_shift ? y_shift[42] : ~z_shift[19];

    // the angle is updated here already, since its direction is known in this stage
    assign z_operand = angle_next ^ {20{turn_next}};
    assign z_step = z_shift + $signed(z_operand) + $signed({19'd0, turn_next});

    always_comb begin
        case (step_shift)
            5'd0:    angle_next = 20'd131072;
            5'd1:    angle_next = 20'd77376;
            5'd2:    angle_next = 20'd40884;
            5'd3:    angle_next = 20'd20753;
            5'd4:    angle_next = 20'd10417;
            5'd5:    angle_next = 20'd5213;
            5'd6:    angle_next = 20'd2607;
            5'd7:    angle_next = 20'd1304;
            5'd8:    angle_next = 20'd652;
            5'd9:    angle_next = 20'd326;
            5'd10:   angle_next = 20'd163;
            5'd11:   angle_next = 20'd81;
            5'd12:   angle_next = 20'd41;
            5'd13:   angle_next = 20'd20;
            5'd14:   angle_next = 20'd10;
            5'd15:   angle_next = 20'd5;
            default: angle_next = 20'd0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (enable) begin
            x_add <= x_shift;
            y_add <= y_shift;
            z_add <= z_step;
            mode_add <= mode_shift;
            x_shifted <= step_shift[4] ? 43'sd0 : x_shifted_full;
            y_shifted <= step_shift[4] ? 43'sd0 : y_shifted_full;
            turn_add <= turn_next;
        end
    end

    // add stage, turn = 1: x - (y >> i), y + (x >> i)
    logic [42:0]        x_operand;
    logic [42:0]        y_operand;
    logic signed [42:0] x_step;
    logic signed [42:0] y_step;

    assign x_operand = y_shifted ^ {43{turn_add}};
    assign y_operand = x_shifted ^ {43{~turn_add}};
    sbst_adder #(.WIDTH(43)) u_x_adder (
        .a       (x_add),
        .b       (x_operand),
        .carry_in(turn_add),
        .sum     (x_step)
    );

    sbst_adder #(.WIDTH(43)) u_y_adder (
        .a       (y_add),
        .b       (y_operand),
        .carry_in(~turn_add),
        .sum     (y_step)
    );

    always_ff @(posedge clk) begin
        if (enable) begin
            if (start) begin
                x_shift <= x_load;
                y_shift <= y_load;
                z_shift <= z_load;
                mode_shift <= vectoring;
            end else begin
                x_shift <= x_step;
                y_shift <= y_step;
                z_shift <= z_add;
                mode_shift <= mode_add;
            end
        end
    end

    // iteration counts travel with their operation and stop at 16
    logic [4:0] step_next;

    assign step_next = start ? 5'd0 : step_add + {4'd0, ~step_add[4]};

    always_ff @(posedge clk) begin
        if (enable) begin
            if (!rst_n) begin
                step_shift <= 5'(ITERATIONS);
            end else begin
                step_shift <= step_next;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (enable) begin
            if (!rst_n) begin
                step_add <= 5'(ITERATIONS);
            end else begin
                step_add <= step_shift;
            end
        end
    end

    assign x_out = x_shift;
    assign y_out = y_shift;
    assign z_out = z_shift;

endmodule
