// ---------------------------------------------------------------------------
// slice_region.v : word sum share of one strip region
// ---------------------------------------------------------------------------

module slice_region #(
    parameter REGION = 0
) (
    input  wire [255:0] region_data,
    input  wire [7:0]   region_index,
    output wire [127:0] partial_sum
);

`include "enc_code.vh"

    // Bits 16 REGION to 16 REGION + 15 of every term enter this region, term t in
    // region_data[16t+15:16t]. Bit r of the word sum takes bit r - s of each term
    // for the one shift s that the word index selects, so the region's share is the
    // XOR of the selected bits that enter here. region_index holds the index copy of
    // each group of four bits.
    genvar bit_index;
    genvar term;
    genvar shift_index;
    generate
        for (bit_index = 0; bit_index < 128; bit_index = bit_index + 1) begin : column
            wire [63:0] terms;

            for (term = 0; term < 16; term = term + 1) begin : gather
                for (shift_index = 0; shift_index < 4; shift_index = shift_index + 1) begin : pick
                    localparam integer SHIFT  = {25'd0, SPARSE_SHIFT[7*(16*shift_index + term) +: 7]};
                    localparam integer SOURCE = (bit_index + 128 - SHIFT) % 128;
                    localparam integer OFFSET = SOURCE - 16 * REGION;

                    if (OFFSET >= 0 && OFFSET < 16) begin : used
                        wire [1:0] index = region_index[2*(OFFSET/4) +: 2];

                        assign terms[4*term + shift_index] = (index == shift_index) & region_data[16*term + OFFSET];
                    end else begin : unused
                        assign terms[4*term + shift_index] = 1'b0;
                    end
                end
            end

            assign partial_sum[bit_index] = ^terms;
        end
    endgenerate

endmodule
