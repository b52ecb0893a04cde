// Shared types and constants of the slice.
package pbc_slice_pkg;

    localparam logic [17:0] NO_BLOCK = 18'h3FFFF;

    // Tile context, two 64-bit rows of the register files
    typedef struct packed {
        logic [9:0]  prev_count;        // 127:118
        logic [9:0]  prev_first;        // 117:108
        logic [17:0] prev_patch;        // 107:90
        logic [17:0] block;             // 89:72, tail block
        logic [2:0]  word;              // 71:69, tail word
        logic [5:0]  fill;              // 68:63
        logic [62:0] partial;           // 62:0
    } context_t;

    // Stream position part of the context, bits 89:0
    typedef struct packed {
        logic [17:0] block;
        logic [2:0]  word;
        logic [5:0]  fill;
        logic [62:0] partial;
    } tail_t;

endpackage
