// ============================================================================
// hlink_rx_crc.sv : receive CRC-32 over 48-bit words, companion form
// ============================================================================

// The CRC state is kept in the basis e0, A e0, ..., A^31 e0 of the 48-bit
// step matrix A, in which the step is a shift with one feedback bit. Each
// state bit then depends on at most two state bits, so the loop is one or two
// LUTs deep whatever the mapper does. In the plain basis a state bit depends
// on up to 19 state bits, and the mapper's area recovery stretched that loop
// to six LUT levels. The data term, the start value and the residue are
// moved into the same basis at elaboration.
module hlink_rx_crc (
    input  logic        clk,
    input  logic [47:0] word,
    input  logic        start,
    input  logic        advance,
    output logic        residue_ok
);

    `include "hlink_crc32.svh"

    localparam logic [31:0] RESIDUE = 32'hDEBB20E3;

    // ------------------------------------------------------------------------
    // Change of basis
    // ------------------------------------------------------------------------

    // Arrays are kept in flat vectors because Icarus takes no packed array
    // parameters, and each constant is its own call to stay inside the
    // constant evaluation step limit of slang.
    function automatic logic [31:0] step_power(input int count);
        logic [31:0] column;
        column = 32'b1;
        for (int k = 0; k < count; k++) column = crc32_state48(column);
        return column;
    endfunction

    function automatic logic [4:0] highest_bit(input logic [31:0] value);
        logic [4:0] position;
        position = '0;
        for (int i = 0; i < 32; i++) if (value[i]) position = 5'(i);
        return position;
    endfunction

    // coordinates of a plain state, by elimination over GF(2)
    function automatic logic [31:0] coordinates(input logic [31:0] value);
        logic [32*32-1:0] reduced;
        logic [32*32-1:0] combination;
        logic [32*5-1:0]  pivot;
        logic [31:0]      column;
        logic [31:0]      vector;
        logic [31:0]      tag;
        logic [31:0]      result;
        column = 32'b1;
        for (int k = 0; k < 32; k++) begin
            vector = column;
            tag    = 32'b1 << k;
            for (int r = 0; r < k; r++) begin
                if (vector[pivot[5*r +: 5]]) begin
                    vector = vector ^ reduced[32*r +: 32];
                    tag    = tag ^ combination[32*r +: 32];
                end
            end
            reduced[32*k +: 32]     = vector;
            combination[32*k +: 32] = tag;
            pivot[5*k +: 5]         = highest_bit(vector);
            column                  = crc32_state48(column);
        end
        result = '0;
        vector = value;
        for (int r = 0; r < 32; r++) begin
            if (vector[pivot[5*r +: 5]]) begin
                vector = vector ^ reduced[32*r +: 32];
                result = result ^ combination[32*r +: 32];
            end
        end
        return result;
    endfunction

    localparam logic [31:0] FEEDBACK     = coordinates(step_power(32));
    localparam logic [31:0] START_TERM   = coordinates(crc32_state48(32'hFFFFFFFF));
    localparam logic [31:0] RESIDUE_TERM = coordinates(RESIDUE);

    // word bit j adds column j of the data matrix in the new basis
    logic [48*32-1:0] contributions;

    for (genvar j = 0; j < 48; j++) begin : data_columns
        localparam logic [31:0] COLUMN = coordinates(crc32_data48(48'b1 << j));
        assign contributions[32*j +: 32] = word[j] ? COLUMN : 32'b0;
    end

    function automatic logic [31:0] fold(input logic [16*32-1:0] terms);
        logic [31:0] sum;
        sum = '0;
        for (int j = 0; j < 16; j++) sum = sum ^ terms[32*j +: 32];
        return sum;
    endfunction

    // ------------------------------------------------------------------------
    // State loop
    // ------------------------------------------------------------------------

    // The data term is computed a cycle ahead in three parts of 16 word bits,
    // so each part is a shallow XOR tree.
    logic [31:0] data_low;
    logic [31:0] data_middle;
    logic [31:0] data_high;
    logic [31:0] crc_state;
    logic [31:0] shifted;

    always_ff @(posedge clk) begin
        data_low    <= fold(contributions[0*512 +: 512]);
        data_middle <= fold(contributions[1*512 +: 512]);
        data_high   <= fold(contributions[2*512 +: 512]);
    end

    assign shifted = {crc_state[30:0], 1'b0} ^ (crc_state[31] ? FEEDBACK : 32'b0);

    always_ff @(posedge clk) begin
        if (start)        crc_state <= START_TERM ^ data_low ^ data_middle ^ data_high;
        else if (advance) crc_state <= shifted ^ data_low ^ data_middle ^ data_high;
    end

    assign residue_ok = (crc_state == RESIDUE_TERM);

endmodule
