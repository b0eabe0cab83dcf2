// ============================================================================
// leak_patch.v  Leak logic patched into the closed partition
// ============================================================================

// Leak of one weight component, registered as queue entry 3 takes its next
// weight from entry 2. decay[3:0] is the new w[3:0], and decay[7:4] is the
// number of bits from bit 4 up that the carry or borrow of the leak flips.
// LEAK is taken here, so that the leak reaches the update adder from
// registers alone.
module leak_step (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        shift,
    input  wire        leak,
    input  wire [15:0] next_weight,
    input  wire [11:0] threshold,
    output reg  [7:0]  decay
);

    wire        negative  = next_weight[15];
    wire [15:0] magnitude = next_weight ^ {16{negative}};
    wire [12:0] low       = {1'b0, magnitude[11:0]} + {1'b0, threshold} + {12'd0, negative};
    wire [3:0]  amount    = {1'b0, magnitude[14:12]} + {3'd0, low[12]};
    wire [4:0]  nibble    = {1'b0, next_weight[3:0]} + {1'b0, amount ^ {4{~negative}}} + {4'd0, ~negative};
    wire        carry     = nibble[4] ^ ~negative;
    wire        step      = leak & carry;

    // The carry or borrow into w[15:4] runs on through ones for a negative w
    // and through zeros for a positive one. Its length is counted from w
    // alone, beside the sums, and the carry only gates it, to keep the
    // count off the end of the carry chain.
    wire [11:0] same;
    wire [3:0]  length;

    assign same[0] = 1'b1;

    genvar index;
    for (index = 1; index < 12; index = index + 1) begin : g_same
        assign same[index] = same[index - 1] & (next_weight[index + 3] == negative);
    end

    // same is a thermometer code, so its count of ones needs no adder
    assign length[3] = same[7];
    assign length[2] = (same[3] & ~same[7]) | same[11];
    assign length[1] = (same[1] & ~same[3]) | (same[5] & ~same[7]) | (same[9] & ~same[11]);
    assign length[0] = (same[0] & ~same[1]) | (same[2] & ~same[3]) | (same[4] & ~same[5]) |
                       (same[6] & ~same[7]) | (same[8] & ~same[9]) | (same[10] & ~same[11]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decay <= 8'd0;
        end else if (shift) begin
            decay <= {length & {4{step}}, leak ? nibble[3:0] : next_weight[3:0]};
        end
    end

endmodule

// Held weight with its registered leak applied, ahead of the update adder
module leak_shrink (
    input  wire [15:0] weight,
    input  wire [7:0]  decay,
    output wire [15:0] decayed
);

    genvar index;
    for (index = 4; index < 16; index = index + 1) begin : g_flip
        assign decayed[index] = weight[index] ^ (decay[7:4] > index - 4);
    end

    assign decayed[3:0] = decay[3:0];

endmodule

// Spectrum count, stepped at the start of each frame of channel 0 and held
// bit-reversed as the leak threshold
module leak_count (
    input  wire        lane_clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [4:0]  channel,
    output wire [11:0] threshold
);

    reg [11:0] spectrum_count;

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            spectrum_count <= 12'd0;
        end else if (start && channel == 5'd0) begin
            spectrum_count <= spectrum_count + 12'd1;
        end
    end

    genvar index;
    for (index = 0; index < 12; index = index + 1) begin : g_reverse
        assign threshold[index] = spectrum_count[11 - index];
    end

endmodule
