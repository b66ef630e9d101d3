module mul_array #(
    parameter integer NUM_MULTIPLIERS = 6,
    parameter integer INTERVAL = 10,
    parameter integer OPS = 55,
    parameter [OPS*12-1:0] SCHEDULE = 0
) (
    input                  clk,
    input  [INTERVAL-1:0]  phase,
    input  [OPS*18-1:0]    op_a,
    input  [OPS*18-1:0]    op_b,
    output [OPS*36-1:0]    op_p
);

// SCHEDULE gives each multiply its operand cycle (bits 7:0) and its multiplier (bits 11:8)
wire [NUM_MULTIPLIERS*36-1:0] product;

genvar m;
genvar n;

generate
    for (m = 0; m < NUM_MULTIPLIERS; m = m + 1) begin : g_mul
        reg [17:0] a_next;
        reg [17:0] b_next;
        reg [17:0] a_q;
        reg [17:0] b_q;
        integer op;

        // operand select, one multiply a phase
        always @(*) begin
            a_next = 18'd0;
            b_next = 18'd0;
            for (op = 0; op < OPS; op = op + 1) begin
                if (SCHEDULE[12*op+8 +: 4] == m) begin
                    a_next = a_next | ({18{phase[{24'd0, SCHEDULE[12*op +: 8]} % INTERVAL]}} & op_a[18*op +: 18]);
                    b_next = b_next | ({18{phase[{24'd0, SCHEDULE[12*op +: 8]} % INTERVAL]}} & op_b[18*op +: 18]);
                end
            end
        end

        always @(posedge clk) begin
            a_q <= a_next;
            b_q <= b_next;
        end

        mul18 u_mul (
            .clk(clk),
            .a(a_q),
            .b(b_q),
            .p(product[36*m +: 36])
        );
    end

    for (n = 0; n < OPS; n = n + 1) begin : g_result
        assign op_p[36*n +: 36] = product[36*SCHEDULE[12*n+8 +: 4] +: 36];
    end
endgenerate

endmodule
