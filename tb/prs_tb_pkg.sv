package prs_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // QUAD LAYOUT
  // A quad is {mask[31:0], color3, color2, color1, color0}, each color 128 bits
  // with sample s in bits 32s+31:32s, as in the vectors of tests/cases.

  typedef logic [543:0] quad_t;

  localparam int QUADS = 256;
  localparam int MAX_BEATS = 546;
  localparam longint SLOT_BYTES = 64'h5000;

  localparam logic [1:0] OP_CLEAR = 2'd0;
  localparam logic [1:0] OP_SPILL = 2'd1;
  localparam logic [1:0] OP_REFILL = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;

  // AXI EVENTS
  // Each carries the clk edge at which the transfer took place.

  typedef struct {
    longint edge_number;
    logic [39:0] addr;
    logic [7:0] len;
    logic [3:0] cache;
    logic [2:0] prot;
  } address_event_t;

  typedef struct {
    longint edge_number;
    logic [39:0] addr;           // address of this beat, from its burst
    logic [39:0] burst_addr;
    logic [255:0] data;
    logic [31:0] strobes;
    logic [1:0] resp;
    logic last;
  } beat_event_t;

  typedef struct {
    longint edge_number;
    logic [39:0] burst_addr;
    logic [1:0] resp;
  } response_event_t;

  function automatic logic [7:0] bitrev8(input logic [7:0] value); /* verilator no_inline_task */
    logic [7:0] result;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      result[7 - bit_index] = value[bit_index];
    end
    return result;
  endfunction

  function automatic logic [31:0] sample_of(input quad_t quad, input int index); /* verilator no_inline_task */
    return quad[32 * index +: 32];
  endfunction

  function automatic logic [31:0] mask_of(input quad_t quad); /* verilator no_inline_task */
    return quad[543:512];
  endfunction

  function automatic int record_words(input logic [1:0] code); /* verilator no_inline_task */
    case (code)
      2'd0: return 2;
      2'd1: return 5;
      2'd2: return 10;
      default: return 17;
    endcase
  endfunction

  // Functions marked no_inline_task are compiled once instead of at every
  // call, which keeps the bench's build time short.

  // CLASS DECISION

  function automatic int signed channel_delta(input logic [31:0] value, input logic [31:0] base,
                                               input int channel); /* verilator no_inline_task */
    logic [7:0] difference;
    difference = value[8 * channel +: 8] - base[8 * channel +: 8];
    return int'($signed(difference));
  endfunction

  function automatic logic [1:0] quad_class(input quad_t quad); /* verilator no_inline_task */
    logic uniform;
    logic resolved;
    logic delta;
    logic [31:0] base;
    int signed difference;
    base = sample_of(quad, 0);
    uniform = 1'b1;
    resolved = 1'b1;
    delta = 1'b1;
    for (int index = 0; index < 16; index++) begin
      if (sample_of(quad, index) != base) begin
        uniform = 1'b0;
      end
      if (sample_of(quad, index) != sample_of(quad, index & ~3)) begin
        resolved = 1'b0;
      end
      for (int channel = 0; channel < 4; channel++) begin
        difference = channel_delta(sample_of(quad, index), base, channel);
        if (difference < -8 || difference > 7) begin
          delta = 1'b0;
        end
      end
    end
    if (uniform) begin
      return 2'd0;
    end
    if (resolved) begin
      return 2'd1;
    end
    if (delta) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  // RECORD ENCODING

  function automatic void encode_record(input quad_t quad, output logic [1:0] code,
                                        output logic [31:0] words [17], output int count); /* verilator no_inline_task */
    logic [255:0] field;
    logic [7:0] difference;
    for (int word = 0; word < 17; word++) begin
      words[word] = '0;
    end
    code = quad_class(quad);
    count = record_words(code);
    words[0] = mask_of(quad);
    case (code)
      2'd0: begin
        words[1] = sample_of(quad, 0);
      end
      2'd1: begin
        for (int position = 0; position < 4; position++) begin
          words[1 + position] = sample_of(quad, 4 * position);
        end
      end
      2'd2: begin
        field = '0;
        for (int index = 1; index < 16; index++) begin
          for (int channel = 0; channel < 4; channel++) begin
            difference = sample_of(quad, index)[8 * channel +: 8] - sample_of(quad, 0)[8 * channel +: 8];
            field[16 * (index - 1) + 4 * channel +: 4] = difference[3:0];
          end
        end
        words[1] = sample_of(quad, 0);
        for (int word = 0; word < 8; word++) begin
          words[2 + word] = field[32 * word +: 32];
        end
      end
      default: begin
        for (int index = 0; index < 16; index++) begin
          words[1 + index] = sample_of(quad, index);
        end
      end
    endcase
  endfunction

  // SLOT IMAGE
  // Fills beats 0 to length-1 and returns the length. Strobes are all ones
  // except on the last data beat, where unused words have zero data.

  function automatic int encode_tile(ref quad_t tile [QUADS], ref logic [255:0] data [MAX_BEATS],
                                     ref logic [31:0] strobes [MAX_BEATS]); /* verilator no_inline_task */
    logic [511:0] header;
    logic [1:0] code;
    logic [31:0] words [17];
    int count;
    int stream;
    int beat;
    header = '0;
    stream = 0;
    for (int index = 0; index < MAX_BEATS; index++) begin
      data[index] = '0;
      strobes[index] = '0;
    end
    for (int step = 0; step < QUADS; step++) begin
      encode_record(tile[bitrev8(8'(step))], code, words, count);
      header[2 * step +: 2] = code;
      for (int word = 0; word < count; word++) begin
        beat = 2 + stream / 8;
        data[beat][32 * (stream % 8) +: 32] = words[word];
        strobes[beat][4 * (stream % 8) +: 4] = 4'hF;
        stream++;
      end
    end
    data[0] = header[255:0];
    data[1] = header[511:256];
    strobes[0] = '1;
    strobes[1] = '1;
    return 2 + (stream + 7) / 8;
  endfunction

  // RANDOM CONTENT
  // The generator state is passed in, so these stay out of line.

  function automatic int unsigned xorshift(inout int unsigned state); /* verilator no_inline_task */
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic [31:0] make_near_sample(input logic [31:0] base, inout int unsigned state); /* verilator no_inline_task */
    logic [31:0] value;
    for (int channel = 0; channel < 4; channel++) begin
      value[8 * channel +: 8] = base[8 * channel +: 8] + 8'(int'(xorshift(state) % 16) - 8);
    end
    return value;
  endfunction

  // kind 0 uniform, 1 sample-resolved, 2 base-plus-delta, 3 raw (each most likely)
  function automatic quad_t make_quad(input int kind, inout int unsigned state); /* verilator no_inline_task */
    quad_t value;
    logic [31:0] colors [4];
    value[543:512] = xorshift(state);
    for (int position = 0; position < 4; position++) begin
      colors[position] = xorshift(state);
    end
    for (int index = 0; index < 16; index++) begin
      case (kind)
        0: value[32 * index +: 32] = colors[0];
        1: value[32 * index +: 32] = colors[index / 4];
        2: value[32 * index +: 32] = index == 0 ? colors[0] : make_near_sample(colors[0], state);
        default: value[32 * index +: 32] = xorshift(state);
      endcase
    end
    return value;
  endfunction

endpackage
