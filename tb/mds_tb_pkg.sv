package mds_tb_pkg;

  import mds_pkg::*;

  localparam logic [63:0] ALL_BITS = '1;
  localparam int STREAM_LINES = 1 << 18;
  localparam int RECORD_LINES = 1 << 14;
  localparam int RECORDS = 0;
  localparam int RESPONSES = 1;

  // one expected record
  typedef struct {
    logic [63:0] value;
    logic [63:0] mask;
    bit          optional;
    bit          prefix;
    int          barrier;
    int          condition;
    logic [63:0] value_otherwise;
    int          stream_index;
    bit          resolved;
    bit          matched;
    logic [63:0] actual;
    realtime     taken;
    string       label;
  } expected_t;

  // read-channel words
  function automatic logic [23:0] llr_word(input logic signed [4:0] llr);
    return {WORD_LLR, llr, llr, llr, llr};
  endfunction

  function automatic logic [23:0] llr_word4(input logic signed [4:0] llr0, input logic signed [4:0] llr1,
                                            input logic signed [4:0] llr2, input logic signed [4:0] llr3);
    return {WORD_LLR, llr3, llr2, llr1, llr0};
  endfunction

  function automatic logic [23:0] header_a(input logic [19:0] cylinder);
    return {WORD_HEADER_A, cylinder};
  endfunction

  function automatic logic [23:0] header_b(input logic [3:0] head, input logic [8:0] wedge, input logic [6:0] sector);
    return {WORD_HEADER_B, sector, wedge, head};
  endfunction

  function automatic logic [23:0] cfg_write(input logic [13:0] address, input logic [5:0] tag);
    return {WORD_CFG_WRITE, tag, address};
  endfunction

  function automatic logic [23:0] cfg_data(input logic [15:0] data);
    return {WORD_CFG_DATA, 4'h0, data};
  endfunction

  function automatic logic [23:0] cfg_read(input logic [13:0] address, input logic [5:0] tag);
    return {WORD_CFG_READ, tag, address};
  endfunction

  // link records
  function automatic logic [63:0] track_record(input logic [19:0] cylinder, input logic [3:0] head, input int runs,
                                               input bit overflow, input bit merged);
    logic [63:0] record;
    record = '0;
    record[63:60] = RECORD_TRACK;
    record[59:40] = cylinder;
    record[39:36] = head;
    record[35:27] = runs[8:0];
    record[26] = overflow;
    record[25] = merged;
    return record;
  endfunction

  function automatic logic [63:0] region_record(input int start, input int finish, input bit joined, input bit from_overflow);
    logic [63:0] record;
    record = '0;
    record[63:60] = RECORD_REGION;
    record[59] = joined;
    record[58] = from_overflow;
    record[47:24] = start[23:0];
    record[23:0] = finish[23:0];
    return record;
  endfunction

  function automatic logic [63:0] skip_record(input logic [19:0] cylinder, input logic [3:0] head, input int first, input int count);
    logic [63:0] record;
    record = '0;
    record[63:60] = RECORD_SKIP;
    record[59:40] = cylinder;
    record[39:36] = head;
    record[35:12] = first[23:0];
    record[11:0] = count[11:0];
    return record;
  endfunction

  function automatic logic [63:0] response_record(input logic [1:0] kind, input logic [5:0] tag, input logic [13:0] address,
                                                  input logic [15:0] data);
    logic [63:0] record;
    record = '0;
    record[63:60] = RECORD_RESPONSE;
    record[59:58] = kind;
    record[57:52] = tag;
    record[51:38] = address;
    record[15:0] = data;
    return record;
  endfunction

  // segment position along a track
  function automatic int position(input int wedge, input int sector, input int codeword, input int segment,
                                  input int sectors_per_wedge = RESET_SECTORS_PER_WEDGE);
    return ((wedge * sectors_per_wedge + sector) * 2 + codeword) * SEGMENTS + segment;
  endfunction

  function automatic logic [13:0] histogram_address(input int wedge, input int bin, input bit clear = 1'b0);
    return (clear ? REG_HISTOGRAM_CLEAR : REG_HISTOGRAM) + 14'(8 * wedge + bin);
  endfunction

  function automatic int padded_start(input int start, input int pad);
    return (start > pad) ? start - pad : 0;
  endfunction

  function automatic string describe(input logic [63:0] record);
    case (record[63:60])
      RECORD_TRACK: return $sformatf("TRACK cylinder %0h head %0d runs %0d overflow %0d merged %0d (%h)", record[59:40],
                                     record[39:36], record[35:27], record[26], record[25], record);
      RECORD_REGION: return $sformatf("REGION %0d..%0d joined %0d overflow %0d (%h)", record[47:24], record[23:0],
                                      record[59], record[58], record);
      RECORD_SKIP: return $sformatf("SKIP cylinder %0h head %0d first %0d count %0d (%h)", record[59:40], record[39:36],
                                    record[35:12], record[11:0], record);
      RECORD_RESPONSE: return $sformatf("RESPONSE kind %0d tag %0d address %h data %h (%h)", record[59:58], record[57:52],
                                        record[51:38], record[15:0], record);
      default: return $sformatf("record of type %h (%h)", record[63:60], record);
    endcase
  endfunction

  function automatic string describe_word(input logic [23:0] word);
    case (word[23:20])
      WORD_LLR: return $sformatf("LLR %h", word);
      WORD_HEADER_A: return $sformatf("HEADER_A cylinder %0h", word[19:0]);
      WORD_HEADER_B: return $sformatf("HEADER_B head %0d wedge %0d sector %0d", word[3:0], word[12:4], word[19:13]);
      WORD_CFG_WRITE: return $sformatf("CFG_WRITE address %h tag %0d", word[13:0], word[19:14]);
      WORD_CFG_DATA: return $sformatf("CFG_DATA %h", word[15:0]);
      WORD_CFG_READ: return $sformatf("CFG_READ address %h tag %0d", word[13:0], word[19:14]);
      default: return $sformatf("reserved word %h", word);
    endcase
  endfunction

  // expected records of the two streams whose mutual order is free
  class scoreboard;

    expected_t pool[$];
    int        waiting[2][$];
    int        records_pushed;
    string     messages[$];

    function new();
      records_pushed = 0;
    endfunction

    function int add(input logic [63:0] value, input string label, input bit optional, input logic [63:0] mask);
      expected_t item;
      item.value = value;
      item.mask = mask;
      item.optional = optional;
      item.prefix = 1'b0;
      item.barrier = -1;
      item.condition = -1;
      item.value_otherwise = value;
      item.stream_index = -1;
      item.resolved = 1'b0;
      item.matched = 1'b0;
      item.actual = '0;
      item.taken = 0.0;
      item.label = label;
      pool.push_back(item);
      return pool.size() - 1;
    endfunction

    function int expect_record(input logic [63:0] value, input string label, input bit optional = 1'b0,
                               input logic [63:0] mask = ALL_BITS);
      int item;
      item = add(value, label, optional, mask);
      pool[item].stream_index = records_pushed;
      records_pushed++;
      waiting[RECORDS].push_back(item);
      return item;
    endfunction

    function int expect_response(input logic [63:0] value, input string label, input bit optional = 1'b0,
                                 input bit after_records = 1'b0);
      int item;
      item = add(value, label, optional, ALL_BITS);
      if (after_records) begin
        pool[item].barrier = records_pushed;
      end
      waiting[RESPONSES].push_back(item);
      return item;
    endfunction

    // a response placed ahead of the first waiting one that is not optional and whose tag is not in answered
    function int insert_response(input logic [63:0] value, input string label, input bit [63:0] answered);
      int item;
      int place;
      item = add(value, label, 1'b0, ALL_BITS);
      place = 0;
      while (place < waiting[RESPONSES].size() && (pool[waiting[RESPONSES][place]].optional
             || answered[pool[waiting[RESPONSES][place]].value[57:52]])) begin
        place++;
      end
      waiting[RESPONSES].insert(place, item);
      return item;
    endfunction

    // the item expects value_otherwise unless the condition item was taken
    function void depend_on(input int item, input int condition, input logic [63:0] value_otherwise);
      pool[item].condition = condition;
      pool[item].value_otherwise = value_otherwise;
    endfunction

    function logic [63:0] expected_value(input int item);
      if (pool[item].condition >= 0 && !pool[pool[item].condition].matched) begin
        return pool[item].value_otherwise;
      end
      return pool[item].value;
    endfunction

    function bit agrees(input int item, input logic [63:0] actual);
      return ((actual ^ expected_value(item)) & pool[item].mask) == '0;
    endfunction

    function void resolve(input int side, input bit matched, input logic [63:0] actual, input realtime now);
      int item;
      item = waiting[side].pop_front();
      pool[item].resolved = 1'b1;
      pool[item].matched = matched;
      pool[item].actual = actual;
      pool[item].taken = now;
    endfunction

    function string show(input int item);
      return $sformatf("%s [%s]", describe(expected_value(item)), pool[item].label);
    endfunction

    function void receive(input int side, input logic [63:0] actual, input realtime now);
      int depth;
      int skip;
      int item;
      depth = -1;
      for (int k = 0; k < waiting[side].size(); k++) begin
        if (agrees(waiting[side][k], actual)) begin
          depth = k;
          break;
        end
        if (!pool[waiting[side][k]].optional) begin
          break;
        end
      end

      // a mismatch, or records gone missing ahead of one that matches a little later
      if (depth < 0) begin
        skip = 0;
        for (int k = 1; k < waiting[side].size() && k < 8 && skip == 0; k++) begin
          skip = agrees(waiting[side][k], actual) ? k : 0;
        end
        if (waiting[side].size() == 0) begin
          messages.push_back($sformatf("unexpected %s, nothing expected", describe(actual)));
        end else if (skip == 0) begin
          messages.push_back($sformatf("mismatch: got %s, expected %s", describe(actual), show(waiting[side][0])));
          resolve(side, 1'b0, actual, now);
        end else begin
          repeat (skip) begin
            if (!pool[waiting[side][0]].optional) begin
              messages.push_back($sformatf("missing %s ahead of %s", show(waiting[side][0]), describe(actual)));
            end
            resolve(side, 1'b0, '0, now);
          end
          resolve(side, 1'b1, actual, now);
        end
        return;
      end

      if (depth > 0 && pool[waiting[side][depth]].prefix) begin
        messages.push_back($sformatf("%s follows a missing %s", show(waiting[side][depth]), show(waiting[side][0])));
      end
      repeat (depth) begin
        resolve(side, 1'b0, '0, now);
      end
      item = waiting[side][0];
      resolve(side, 1'b1, actual, now);

      // records that must leave ahead of this response
      while (pool[item].barrier >= 0 && waiting[RECORDS].size() != 0
             && pool[waiting[RECORDS][0]].stream_index < pool[item].barrier) begin
        if (!pool[waiting[RECORDS][0]].optional) begin
          messages.push_back($sformatf("%s arrived ahead of %s", show(item), show(waiting[RECORDS][0])));
          break;
        end
        resolve(RECORDS, 1'b0, '0, now);
      end
    endfunction

    function bit settled();
      for (int side = 0; side < 2; side++) begin
        foreach (waiting[side][k]) begin
          if (!pool[waiting[side][k]].optional) begin
            return 1'b0;
          end
        end
      end
      return 1'b1;
    endfunction

    function void report_missing();
      int shown;
      shown = 0;
      for (int side = 0; side < 2; side++) begin
        foreach (waiting[side][k]) begin
          if (!pool[waiting[side][k]].optional && shown < 6) begin
            messages.push_back({"missing ", show(waiting[side][k])});
            shown++;
          end
        end
      end
    endfunction

    // all waiting items, or only the optional ones at the head of each stream
    function void flush(input bit optional_only, input realtime now);
      for (int side = 0; side < 2; side++) begin
        while (waiting[side].size() != 0 && (!optional_only || pool[waiting[side][0]].optional)) begin
          resolve(side, 1'b0, '0, now);
        end
      end
    endfunction

  endclass

  // read-channel words waiting to be driven, and the packets that carry expected responses
  class stimulus;

    logic [25:0] queue[$];
    int          pushed;
    logic [5:0]  tag;
    scoreboard   board;

    function new(input scoreboard board);
      this.board = board;
      pushed = 0;
      tag = 6'd0;
    endfunction

    function void send(input logic [23:0] word);
      queue.push_back({2'b01, word});
      pushed++;
    endfunction

    // one entry stands for an idle stretch that the driver may end early
    function void send_idle_stretch(input int lines);
      queue.push_back({2'b10, 24'(lines)});
      pushed += lines;
    endfunction

    function void send_line(input logic [24:0] line);
      queue.push_back({1'b0, line});
      pushed++;
    endfunction

    function logic [5:0] next_tag();
      tag++;
      return tag;
    endfunction

    function int read(input logic [13:0] address, input logic [15:0] data, input string label, input bit optional = 1'b0);
      logic [5:0] number;
      number = next_tag();
      send(cfg_read(address, number));
      return board.expect_response(response_record(RESPONSE_READ, number, address, data), label, optional);
    endfunction

    function int write(input logic [13:0] address, input logic [15:0] data, input string label, input bit optional = 1'b0);
      logic [5:0] number;
      number = next_tag();
      send(cfg_write(address, number));
      send(cfg_data(data));
      return board.expect_response(response_record(RESPONSE_WRITE, number, address, 16'h0000), label, optional);
    endfunction

    function int command(input logic [13:0] address, input string label);
      logic [5:0] number;
      number = next_tag();
      send(cfg_write(address, number));
      send(cfg_data(16'h0001));
      return board.expect_response(response_record(RESPONSE_COMMAND, number, address, 16'h0000), label, 1'b0, 1'b1);
    endfunction

    function void sector(input logic [19:0] cylinder, input logic [3:0] head, input int wedge, input int number,
                         input logic signed [4:0] llr = 5'sd15);
      send(header_a(cylinder));
      send(header_b(head, 9'(wedge), 7'(number)));
      repeat (2 * WORDS_PER_CODEWORD) begin
        send(llr_word(llr));
      end
    endfunction

    function void llr_words(input int count);
      repeat (count) begin
        send(llr_word(5'sd15));
      end
    endfunction

    // the all-zero codeword at +15 with its first bits received as -15
    // bits of one block column share no check, so k of them fail 3k checks, and with every bit wrong
    // all 2,048 checks fail
    function void codeword_with_errors(input int errors);
      logic signed [4:0] llr [4];
      for (int word = 0; word < WORDS_PER_CODEWORD; word++) begin
        for (int i = 0; i < 4; i++) begin
          llr[i] = (4 * word + i < errors) ? -5'sd15 : 5'sd15;
        end
        send(llr_word4(llr[0], llr[1], llr[2], llr[3]));
      end
    endfunction

    function void sector_with_errors(input logic [19:0] cylinder, input logic [3:0] head, input int wedge, input int number,
                                     input int first_errors, input int second_errors);
      send(header_a(cylinder));
      send(header_b(head, 9'(wedge), 7'(number)));
      codeword_with_errors(first_errors);
      codeword_with_errors(second_errors);
    endfunction

    // a run of whole sectors with every segment bad, padded
    function int expect_sectors(input int wedge, input int first_sector, input int last_sector, input int pad, input bit joined,
                                input string label);
      return board.expect_record(span(position(wedge, first_sector, 0, 0), position(wedge, last_sector, 1, SEGMENTS - 1), pad, joined),
                                 label);
    endfunction

    function logic [63:0] span(input int first, input int last, input int pad, input bit joined);
      return region_record(padded_start(first, pad), last + pad, joined, 1'b0);
    endfunction

  endclass

  // the reference model's case files
  class case_reader;

    logic [27:0] stream_image[STREAM_LINES];
    logic [63:0] record_image[RECORD_LINES];
    string       messages[$];

    function bit readable(input string path);
      int descriptor;
      descriptor = $fopen(path, "r");
      if (descriptor == 0) begin
        messages.push_back($sformatf("case file %s is missing", path));
        return 1'b0;
      end
      $fclose(descriptor);
      return 1'b1;
    endfunction

    function bit fits(input string path, input logic [63:0] count_line, input int lines, input bit last_filled, input bit next_empty);
      if ($isunknown(count_line) || count_line >= 64'(lines) || !last_filled || !next_empty) begin
        messages.push_back($sformatf("%s: the count on its first line does not match its data lines", path));
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // the number of lines, or -1
    function int read_stream(input string path);
      int count;
      if (!readable(path)) begin
        return -1;
      end
      foreach (stream_image[k]) begin
        stream_image[k] = '1;
      end
      $readmemh(path, stream_image);
      count = int'(stream_image[0]);
      if (!fits(path, 64'(stream_image[0]), STREAM_LINES, count > 0 && stream_image[count] != '1,
                count + 1 >= STREAM_LINES || stream_image[count + 1] == '1)) begin
        return -1;
      end
      for (int k = 1; k <= count; k++) begin
        if ($isunknown(stream_image[k]) || stream_image[k][27:25] != 3'b000) begin
          messages.push_back($sformatf("%s: line %0d is not {3'b0, valid, word}", path, k + 1));
          return -1;
        end
      end
      return count;
    endfunction

    // data line number counts from 0
    function logic [24:0] line(input int number);
      return stream_image[number + 1][24:0];
    endfunction

    // queue a stream, with each long idle stretch as one entry
    function void feed(input stimulus source, input int count, input int long_idle);
      for (int k = 0; k < count; k++) begin
        if (line(k) == '0 && idle_from(k, count) >= long_idle) begin
          source.send_idle_stretch(idle_from(k, count));
          k += idle_from(k, count) - 1;
        end else begin
          source.send_line(line(k));
        end
      end
    endfunction

    // tags of the packets up to a line
    function bit [63:0] tags_until(input int last);
      bit [63:0]   tags;
      logic [24:0] word;
      tags = '0;
      for (int k = 0; k <= last; k++) begin
        word = line(k);
        if (word[24] && word[23:20] inside {WORD_CFG_WRITE, WORD_CFG_READ}) begin
          tags[word[19:14]] = 1'b1;
        end
      end
      return tags;
    endfunction

    function int idle_from(input int first, input int count);
      int last;
      last = first;
      while (last + 1 < count && stream_image[last + 2] == '0) begin
        last++;
      end
      return last - first + 1;
    endfunction

    function bit read_expected(input string path, input bit responses, input bit optional, input scoreboard board);
      int count;
      int item;
      if (!readable(path)) begin
        return 1'b0;
      end
      foreach (record_image[k]) begin
        record_image[k] = '1;
      end
      $readmemh(path, record_image);
      count = int'(record_image[0]);
      if (!fits(path, record_image[0], RECORD_LINES, count == 0 || record_image[count] != '1,
                count + 1 >= RECORD_LINES || record_image[count + 1] == '1)) begin
        return 1'b0;
      end
      for (int k = 1; k <= count; k++) begin
        if (responses && record_image[k][63:60] != RECORD_RESPONSE) begin
          messages.push_back($sformatf("%s: line %0d is not a response", path, k + 1));
          return 1'b0;
        end
        if (!responses && !(record_image[k][63:60] inside {RECORD_TRACK, RECORD_REGION, RECORD_SKIP})) begin
          messages.push_back($sformatf("%s: line %0d is not a track, region or skip record", path, k + 1));
          return 1'b0;
        end
        if (responses) begin
          item = board.expect_response(record_image[k], $sformatf("%s line %0d", path, k + 1), optional);
        end else begin
          item = board.expect_record(record_image[k], $sformatf("%s line %0d", path, k + 1), optional);
        end
        board.pool[item].prefix = optional;
      end
      return 1'b1;
    endfunction

    function int meta_value(input string path, input string key);
      int    descriptor;
      string text;
      string name;
      int    value;
      descriptor = $fopen(path, "r");
      if (descriptor == 0) begin
        messages.push_back($sformatf("case file %s is missing", path));
        return -1;
      end
      while ($fgets(text, descriptor) > 0) begin
        if ($sscanf(text, "%s %d", name, value) == 2 && name == key) begin
          $fclose(descriptor);
          return value;
        end
      end
      $fclose(descriptor);
      messages.push_back($sformatf("%s gives no %s", path, key));
      return -1;
    endfunction

  endclass


endpackage
