// Reference model of fhc at its ports, with the DRAM history kept by the writer
package fhc_ref_pkg;

  localparam int unsigned NEAR_LIMIT = 16384;

  typedef struct {
    bit [19:0] literal_length;
    bit [19:0] match_length;
    bit [31:0] offset;
    bit        last;
  } sequence_t;

  // A far record lists the source lines that its match reads through the
  // line cache, so that the bench can tell which reads the block may issue.
  typedef struct {
    sequence_t   fields;
    int unsigned index;
    bit [31:0]   first_match_position;
    bit [31:0]   end_position;
    bit          far;
    bit [25:0]   first_line;
    int unsigned line_count;
    int unsigned lookups;
  } sequence_record_t;

  typedef struct {
    bit [255:0] data;
    bit [31:0]  keep;
    bit         last;
  } literal_beat_t;

  typedef struct {
    bit [26:0]  row;
    bit [255:0] data;
    bit [31:0]  known;
    bit [31:0]  keep;
    bit         last;
  } output_beat_t;

  function automatic bit [31:0] keep_mask(int unsigned count);
    if (count >= 32) return 32'hffff_ffff;
    return (32'd1 << count) - 32'd1;
  endfunction

  class dram_model;

    bit [511:0] lines [bit [33:0]];

    // content of a line that the writer never stored
    function bit [511:0] initial_line(bit [33:0] line);
      bit [511:0] value;
      bit [31:0]  word;
      for (int i = 0; i < 16; i++) begin
        word = line[31:0] * 32'h9e37_79b1 + i * 32'h85eb_ca6b + {30'd0, line[33:32]};
        word = word ^ (word >> 15);
        word = word * 32'h2c1b_3c6d;
        word = word ^ (word >> 12);
        value[32*i +: 32] = word;
      end
      return value;
    endfunction

    function bit [511:0] read_line(bit [39:0] address);
      if (lines.exists(address[39:6]))
        return lines[address[39:6]];
      return initial_line(address[39:6]);
    endfunction

    function bit [7:0] read_byte(bit [39:0] address);
      bit [511:0] value;
      value = read_line(address);
      return value[8*address[5:0] +: 8];
    endfunction

    function void write_row(bit [39:0] address, bit [255:0] data, bit [31:0] strobe);
      bit [511:0] value;
      value = read_line(address);
      for (int i = 0; i < 32; i++)
        if (strobe[i])
          value[256*address[5] + 8*i +: 8] = data[8*i +: 8];
      lines[address[39:6]] = value;
    endfunction

  endclass

  class stream_model;

    dram_model dram;

    // configuration that the core works from
    bit [39:0]   base;
    int unsigned window_log2;

    // Near copies are defined from near_start on, far copies of produced
    // bytes from far_start on; older far bytes come from DRAM as it stands.
    // Bytes before history_start, the first position after a reset or
    // restart, are left unchecked when dram_before_start is clear.
    bit [31:0]   position;
    bit [31:0]   near_start;
    bit [31:0]   far_start;
    bit [31:0]   history_start;
    bit          dram_before_start;

    bit [255:0]  history_data [bit [26:0]];
    bit [31:0]   history_known [bit [26:0]];

    // row being built, and a full row held until the next byte shows
    // whether it ends the frame
    bit [255:0]   row_data;
    bit [31:0]    row_known;
    int unsigned  row_count;
    bit           held_valid;
    output_beat_t held;

    bit [255:0]   literal_data;
    int unsigned  literal_count;

    // stimulus for the drivers and the expected output
    sequence_record_t records [$];
    literal_beat_t    literal_beats [$];
    output_beat_t     expected [$];

    int unsigned sequence_count;
    int unsigned lookups;

    function new(dram_model memory);
      dram = memory;
      base = '0;
      window_log2 = 22;
      dram_before_start = 1;
      reset();
    endfunction

    function void reset();
      records.delete();
      literal_beats.delete();
      expected.delete();
      history_data.delete();
      history_known.delete();
      position = '0;
      near_start = '0;
      far_start = '0;
      history_start = '0;
      row_data = '0;
      row_known = '0;
      row_count = 0;
      held_valid = 0;
      literal_data = '0;
      literal_count = 0;
      sequence_count = 0;
      lookups = 0;
    endfunction

    // a configuration change leaves older bytes at their old DRAM addresses
    function void set_config(bit [39:0] new_base, int unsigned new_window_log2);
      bit [39:0] mask;
      mask = (40'd1 << new_window_log2) - 40'd1;
      if (((new_base & ~mask) != used_base()) || (new_window_log2 != window_log2))
        far_start = position;
      base = new_base;
      window_log2 = new_window_log2;
    endfunction

    function void restart(bit [31:0] start_position);
      position = {start_position[31:5], 5'd0};
      near_start = position;
      far_start = position;
      history_start = position;
    endfunction

    function bit [39:0] used_base();
      bit [39:0] mask;
      mask = (40'd1 << window_log2) - 40'd1;
      return base & ~mask;
    endfunction

    function bit [39:0] window_size();
      return 40'd1 << window_log2;
    endfunction

    function bit [39:0] address_of(bit [31:0] stream_position);
      bit [39:0] mask;
      mask = (40'd1 << window_log2) - 40'd1;
      return used_base() | ({8'd0, stream_position} & mask);
    endfunction

    function void history_byte(bit [31:0] source, output bit [7:0] value, output bit known);
      bit [26:0] row;
      bit [255:0] data;
      bit [31:0] flags;
      row = source[31:5];
      value = '0;
      known = 0;
      if (history_data.exists(row)) begin
        data = history_data[row];
        flags = history_known[row];
        value = data[8*source[4:0] +: 8];
        known = flags[source[4:0]];
      end
    endfunction

    // byte that a match at the present position copies from offset back; an
    // offset of 0 or above the window gives a zero
    function void source_byte(bit [31:0] offset, output bit [7:0] value, output bit known);
      bit [31:0] source;
      bit [31:0] produced_near;
      bit [31:0] produced_far;
      source = position - offset;
      produced_near = position - near_start;
      produced_far = position - far_start;
      value = '0;
      known = 0;
      if (offset == 0) begin
        known = 1;
      end else if (offset <= NEAR_LIMIT) begin
        if (offset <= produced_near)
          history_byte(source, value, known);
      end else if ({8'd0, offset} <= window_size()) begin
        if (!dram_before_start && offset > position - history_start) begin
          known = 0;
        end else if (offset <= produced_far) begin
          history_byte(source, value, known);
        end else begin
          value = dram.read_byte(address_of(source));
          known = 1;
        end
      end else begin
        known = 1;
      end
    endfunction

    function void emit_byte(bit [7:0] value, bit known);
      bit [26:0] row;
      int unsigned index;
      if (held_valid) begin
        expected.push_back(held);
        held_valid = 0;
      end
      row = position[31:5];
      index = position[4:0];
      if (index == 0) begin
        row_data = '0;
        row_known = '0;
      end
      row_data[8*index +: 8] = value;
      row_known[index] = known;
      history_data[row] = row_data;
      history_known[row] = row_known;
      position = position + 1;
      row_count = index + 1;
      if (index == 31) begin
        held.row = row;
        held.data = row_data;
        held.known = row_known;
        held.keep = '1;
        held.last = 0;
        held_valid = 1;
        row_count = 0;
      end
    endfunction

    function void frame_end();
      output_beat_t beat;
      if (held_valid) begin
        held.last = 1;
        expected.push_back(held);
        held_valid = 0;
      end else if (row_count > 0) begin
        beat.row = position[31:5];
        beat.data = row_data;
        beat.known = row_known & keep_mask(row_count);
        beat.keep = keep_mask(row_count);
        beat.last = 1;
        expected.push_back(beat);
        position = {position[31:5] + 27'd1, 5'd0};
        row_count = 0;
      end
    endfunction

    function void add_literal(bit [7:0] value);
      literal_beat_t beat;
      if (literal_count == 32) begin
        beat.data = literal_data;
        beat.keep = '1;
        beat.last = 0;
        literal_beats.push_back(beat);
        literal_data = '0;
        literal_count = 0;
      end
      literal_data[8*literal_count +: 8] = value;
      literal_count++;
    endfunction

    function void literal_frame_end();
      literal_beat_t beat;
      if (literal_count > 0) begin
        beat.data = literal_data;
        beat.keep = keep_mask(literal_count);
        beat.last = 1;
        literal_beats.push_back(beat);
        literal_data = '0;
        literal_count = 0;
      end
    endfunction

    // true when every byte that a match after literal_length literals would copy is defined
    function bit match_known(bit [19:0] literal_length, bit [19:0] match_length, bit [31:0] offset);
      bit [31:0] saved;
      bit [7:0] value;
      bit known;
      int unsigned count;
      if (match_length == 0 || offset == 0)
        return 1;
      if ({8'd0, offset} > window_size())
        return 0;
      count = (match_length < offset) ? match_length : offset;
      saved = position;
      known = 1;
      for (int unsigned k = 0; k < count && known; k++) begin
        if (literal_length + k < offset) begin
          position = saved + literal_length + k;
          source_byte(offset, value, known);
        end
      end
      position = saved;
      return known;
    endfunction

    function sequence_record_t add_sequence(bit [19:0] literal_length, bit [19:0] match_length,
                                            bit [31:0] offset, bit last, bit [7:0] literals [$]);
      sequence_record_t record;
      bit [31:0] source;
      bit [31:0] piece_start;
      bit [31:0] piece_end;
      bit [31:0] match_end;
      bit [7:0] value;
      bit known;

      record = '{default: '0};
      record.fields.literal_length = literal_length;
      record.fields.match_length = match_length;
      record.fields.offset = offset;
      record.fields.last = last;
      record.index = sequence_count;
      sequence_count++;

      for (int unsigned i = 0; i < literal_length; i++) begin
        emit_byte(literals[i], 1);
        add_literal(literals[i]);
      end

      record.first_match_position = position;
      if (match_length > 0 && offset > NEAR_LIMIT && {8'd0, offset} <= window_size()) begin
        source = position - offset;
        match_end = source + match_length - 1;
        record.far = 1;
        record.first_line = source[31:6];
        record.line_count = match_end[31:6] - source[31:6] + 1;
        for (int unsigned k = 0; k < match_length; k += 64) begin
          piece_start = source + k;
          piece_end = (match_length - k > 64) ? piece_start + 63 : match_end;
          record.lookups += piece_end[31:6] - piece_start[31:6] + 1;
        end
        lookups += record.lookups;
      end

      for (int unsigned k = 0; k < match_length; k++) begin
        source_byte(offset, value, known);
        emit_byte(value, known);
      end
      record.end_position = position;

      if (last) begin
        frame_end();
        literal_frame_end();
      end
      records.push_back(record);
      return record;
    endfunction

  endclass

endpackage
