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

    // Bits 16 REGION to 16 REGION + 15 of every input enter this region, input t in
    // region_data[16t+15:16t]. Bit r of the word sum takes bit r - s of each input
    // for the one shift s that the word index selects, so the region's share is the
    // XOR of the selected bits that enter here. The terms come from the code tables.
    wire [15:0] select;

    genvar group;
    genvar shift_index;
    generate
        for (group = 0; group < 4; group = group + 1) begin : decode
            for (shift_index = 0; shift_index < 4; shift_index = shift_index + 1) begin : word
                assign select[4*group + shift_index] = region_index[2*group +: 2] == shift_index;
            end
        end
    endgenerate

`include "slice_terms.vh"

endmodule
