// Median of five 10-bit values, picked by rank
module median5 (
    input  wire [9:0] value_0,
    input  wire [9:0] value_1,
    input  wire [9:0] value_2,
    input  wire [9:0] value_3,
    input  wire [9:0] value_4,
    output wire [9:0] median
);

    // Pair (i, j) with i < j is set when value j comes ahead of value i. Equal
    // values keep their input order, so exactly one value has two ahead of it.
    wire       ahead_01;
    wire       ahead_02;
    wire       ahead_03;
    wire       ahead_04;
    wire       ahead_12;
    wire       ahead_13;
    wire       ahead_14;
    wire       ahead_23;
    wire       ahead_24;
    wire       ahead_34;
    wire [2:0] rank_0;
    wire [2:0] rank_1;
    wire [2:0] rank_2;
    wire [2:0] rank_3;
    wire [2:0] rank_4;

    assign ahead_01 = value_1 < value_0;
    assign ahead_02 = value_2 < value_0;
    assign ahead_03 = value_3 < value_0;
    assign ahead_04 = value_4 < value_0;
    assign ahead_12 = value_2 < value_1;
    assign ahead_13 = value_3 < value_1;
    assign ahead_14 = value_4 < value_1;
    assign ahead_23 = value_3 < value_2;
    assign ahead_24 = value_4 < value_2;
    assign ahead_34 = value_4 < value_3;

    // Values ahead of each one
    assign rank_0 = {2'b00, ahead_01} + {2'b00, ahead_02} + {2'b00, ahead_03} + {2'b00, ahead_04};
    assign rank_1 = {2'b00, ~ahead_01} + {2'b00, ahead_12} + {2'b00, ahead_13} + {2'b00, ahead_14};
    assign rank_2 = {2'b00, ~ahead_02} + {2'b00, ~ahead_12} + {2'b00, ahead_23} + {2'b00, ahead_24};
    assign rank_3 = {2'b00, ~ahead_03} + {2'b00, ~ahead_13} + {2'b00, ~ahead_23} + {2'b00, ahead_34};
    assign rank_4 = {2'b00, ~ahead_04} + {2'b00, ~ahead_14} + {2'b00, ~ahead_24} + {2'b00, ~ahead_34};

    // The value with rank two
    assign median = ({10{rank_0 == 3'd2}} & value_0) |
                    ({10{rank_1 == 3'd2}} & value_1) |
                    ({10{rank_2 == 3'd2}} & value_2) |
                    ({10{rank_3 == 3'd2}} & value_3) |
                    ({10{rank_4 == 3'd2}} & value_4);

endmodule
