// ============================================================================
// leak_patch.v  Leak logic patched into the closed partition
// ============================================================================

// Leak of one weight component, registered as queue entry 3 takes its next
// weight from entry 2. decay is {up, down, low}: low is the new w[3:0], and
// up or down tells that w[15:4] steps by one.
module leak_step (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        shift,
    input  wire [15:0] next_weight,
    input  wire [11:0] threshold,
    output reg  [5:0]  decay
);

    wire        negative  = next_weight[15];
    wire [15:0] magnitude = next_weight ^ {16{negative}};
    wire [12:0] low       = {1'b0, magnitude[11:0]} + {1'b0, threshold} + {12'd0, negative};
    wire [3:0]  amount    = {1'b0, magnitude[14:12]} + {3'd0, low[12]};
    wire [4:0]  nibble    = {1'b0, next_weight[3:0]} + {1'b0, amount ^ {4{~negative}}} + {4'd0, ~negative};
    wire        carry     = nibble[4] ^ ~negative;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decay <= 6'd0;
        end else if (shift) begin
            decay <= {carry & negative, carry & ~negative, nibble[3:0]};
        end
    end

endmodule

// Held weight with its leak applied, ahead of the update adder
module leak_shrink (
    input  wire [15:0] weight,
    input  wire        leak,
    input  wire [5:0]  decay,
    output wire [15:0] decayed
);

    wire        up   = leak & decay[5];
    wire        down = leak & decay[4];
    wire [15:4] ones;
    wire [15:4] zeros;

    assign ones[4]  = 1'b1;
    assign zeros[4] = 1'b1;

    genvar index;
    for (index = 5; index < 16; index = index + 1) begin : g_run
        assign ones[index]  = &weight[index - 1:4];
        assign zeros[index] = ~|weight[index - 1:4];
    end

    assign decayed[3:0]  = leak ? decay[3:0] : weight[3:0];
    assign decayed[15:4] = weight[15:4] ^ (({12{up}} & ones) | ({12{down}} & zeros));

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
