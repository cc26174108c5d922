// ---------------------------------------------------------------------------
// slice_sparse.v : sparse circulant products and position accumulator
// ---------------------------------------------------------------------------

module slice_sparse (
    input  wire          clk,
    input  wire          rst_n,
    input  wire [2047:0] win_data,
    input  wire [1:0]    win_word,
    input  wire          win_valid,
    output reg  [127:0]  position_sum,
    output reg           position_complete
);

    // ---------------------------------------------------------------------------
    // Input register
    // ---------------------------------------------------------------------------

    reg [2047:0] word_data;
    reg [1:0]    word_index;
    reg          word_valid;

    always @(posedge clk) begin
        word_data  <= win_data;
        word_index <= win_word;
    end

    always @(posedge clk) begin
        if (!rst_n)
            word_valid <= 1'b0;
        else
            word_valid <= win_valid;
    end

    // ---------------------------------------------------------------------------
    // Select copies
    // ---------------------------------------------------------------------------

    // The word index selects the shift of all 2,048 input bits. Each group of four
    // bit indices has its own copy, so that a copy drives only the logic beside its
    // group of bus pins. keep on the always block stops synthesis from merging the
    // equal registers.
    reg          accumulator_empty;
    wire [63:0]  group_index;
    wire [31:0]  group_restart;

    genvar group;
    generate
        for (group = 0; group < 32; group = group + 1) begin : select_copy
            reg [1:0] index;

            (* keep *) always @(posedge clk) begin
                index <= win_word;
            end

            assign group_index[2*group +: 2] = index;
            assign group_restart[group]      = accumulator_empty | (index == 2'd0);
        end
    endgenerate

    // ---------------------------------------------------------------------------
    // Word sum
    // ---------------------------------------------------------------------------

    // The bus pins follow the bit index along the strip, so each region of 16 bits
    // sums the selected product bits whose source enters there, and only the eight
    // shares of each sum bit cross the strip. A sum of rotated circulants would
    // send every product bit across it and overflow the horizontal tracks.
    wire [1023:0] region_sums;

    genvar region;
    genvar term;
    generate
        for (region = 0; region < 8; region = region + 1) begin : strip_region
            wire [255:0] region_data;

            for (term = 0; term < 16; term = term + 1) begin : gather
                assign region_data[16*term +: 16] = word_data[128*term + 16*region +: 16];
            end

            slice_region #(
                .REGION (region)
            ) u_region (
                .region_data  (region_data),
                .region_index (group_index[8*region +: 8]),
                .partial_sum  (region_sums[128*region +: 128])
            );
        end
    endgenerate

    wire [127:0] word_sum;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 128; bit_index = bit_index + 1) begin : column
            wire [7:0] shares;

            for (region = 0; region < 8; region = region + 1) begin : gather
                assign shares[region] = region_sums[128*region + bit_index];
            end

            assign word_sum[bit_index] = ^shares;
        end
    endgenerate

    // ---------------------------------------------------------------------------
    // Accumulator
    // ---------------------------------------------------------------------------

    // A reset sets accumulator_empty, so that the first word after it starts a new sum
    // whatever its index, without a reset on the 128 accumulator bits.
    wire [127:0] sum_clear;

    generate
        for (bit_index = 0; bit_index < 128; bit_index = bit_index + 1) begin : clear
            assign sum_clear[bit_index] = group_restart[bit_index/4];
        end
    endgenerate

    always @(posedge clk) begin
        if (word_valid)
            position_sum <= (position_sum & ~sum_clear) ^ word_sum;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            accumulator_empty <= 1'b1;
            position_complete <= 1'b0;
        end else begin
            accumulator_empty <= accumulator_empty & ~word_valid;
            position_complete <= word_valid & (word_index == 2'd3);
        end
    end

endmodule

