// Shared state of the fbc testbench: surfaces, scoreboards, knobs and figures.
package fbc_bench_pkg;

  // RUN CONTROL

  localparam real MIN_GPIXEL_S = 2.0;         // accepted minimum of either direction (8 lanes)
  // Sustained rates at 16 samples per cycle (specification, section Throughput)
  localparam real SUSTAINED_GPIXEL_S = 3.9;   // flat and 2:1 content, encode and decode within a strip
  localparam real RANDOM_GPIXEL_S = 3.5;      // random content, encode
  localparam real RAW_BLOCK_BEATS = 4.5;      // W beats a raw block takes: 4 data words and half a header beat
  localparam real AXI_RAW_PIXELS = 16.0 / RAW_BLOCK_BEATS;  // per clk_core cycle at one W beat a cycle
  localparam real RAW_SHARE = 0.99;           // share of it that raw content must reach (3.520 Gpixel/s at 1.0 ns)
  localparam int  LATENCY_LIMIT = 12;         // clk_core cycles from a block's last R beat to its last write
  localparam int  DISPLAY_LOSS_LIMIT = 134;   // FIFO, output and spare registers, four entries in flight
  localparam int  WAKE_LIMIT = 8;             // clk_core cycles from a waiting pixel beat to pix_tready
  localparam int  DECODER_QUIET = 16;         // idle clk_core cycles after which the decoder region is stopped
  localparam int  DECODER_WAKE = 4;           // freed strip to AR valid through a stopped gate and the AR slice

  real core_period_ns = 1.0;
  real disp_period_ns = 1.6835;
  bit  checks_enabled = 0;

  function automatic real now_ns();
    return $realtime;
  endfunction

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (at %0.3f ns)", reason, now_ns());
    $fatal(1, "testbench check failed");
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", now_ns(), text);
  endfunction

  // WATCHDOG
  // Each part of a test gives its longest expected time as it begins: a job its budget below, a
  // reset or a planned wait its own. The deadline is the latest end of a part begun so far, plus a
  // margin of 20 us, so a test with more parts gets more time, and a hang, which begins no part, runs
  // past it.

  localparam real WATCHDOG_MARGIN_NS = 20000;
  localparam real JOB_OVERHEAD_NS = 2000;      // descriptor, START, done and status accesses

  real watchdog_ns = WATCHDOG_MARGIN_NS;

  function automatic void allow_ns(real time_ns);
    if (now_ns() + time_ns + WATCHDOG_MARGIN_NS > watchdog_ns)
      watchdog_ns = now_ns() + time_ns + WATCHDOG_MARGIN_NS;
  endfunction

  // RANDOM NUMBERS
  // Each process that draws has a stream of its own, seeded from the test, the seed and the
  // stream's name. The simulator may wake the processes of one clock edge in any order, so a
  // shared stream would hand each of them a value that depends on that order.

  class random_stream;
    int unsigned state;

    function new(string name);
      string       test = "workload";
      int unsigned seed = 1;
      string       text;
      void'($value$plusargs("test=%s", test));
      void'($value$plusargs("seed=%d", seed));
      text = {test, "/", name};
      state = 32'h811c_9dc5;
      for (int i = 0; i < text.len(); i++)
        state = (state ^ 32'(text[i])) * 32'h0100_0193;
      state = state ^ (seed * 32'h9e37_79b9);
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned word();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(word() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(word() % 100) < percent;
    endfunction
  endclass

  // REGISTER MAP

  localparam bit [11:0] REG_ID              = 12'h000;
  localparam bit [11:0] REG_ENC_HEADER_BASE = 12'h010;
  localparam bit [11:0] REG_DEC_HEADER_BASE = 12'h020;
  localparam bit [11:0] REG_START           = 12'h030;
  localparam bit [11:0] REG_STATUS          = 12'h034;
  localparam bit [11:0] REG_IRQ_STATUS      = 12'h038;
  localparam bit [11:0] REG_IRQ_ENABLE      = 12'h03C;
  localparam bit [11:0] REG_ENC_LAST_WORDS  = 12'h040;
  localparam bit [31:0] ID_VALUE            = 32'h4642_4301;

  localparam int IRQ_ENC_DONE     = 0;
  localparam int IRQ_DEC_DONE     = 1;
  localparam int IRQ_ENC_ABORTED  = 2;
  localparam int IRQ_DEC_ABORTED  = 3;
  localparam int IRQ_START_BUSY   = 4;
  localparam int IRQ_AXI_ERROR    = 5;
  localparam int IRQ_TLAST_ERROR  = 6;

  localparam int STATUS_ENC_BUSY     = 0;
  localparam int STATUS_DEC_BUSY     = 1;
  localparam int STATUS_ENC_PENDING  = 2;
  localparam int STATUS_DEC_PENDING  = 3;
  localparam int STATUS_CORE_RESET   = 4;
  localparam int STATUS_DISP_RESET   = 5;

  // SURFACES

  class surface;
    string      name;
    int         width;
    int         strips;
    bit [127:0] pixels[$];
    bit [127:0] headers[$];
    bit [127:0] data[$];
    int         strip_words[$];
    int         strip_start[$];
    bit [63:0]  display[$];
    int         block_last_word[$];

    function int header_beats();
      return (width + 1) / 2;
    endfunction

    function int total_words();
      return data.size();
    endfunction

    function int pixel_count();
      return 16 * width * strips;
    endfunction
  endclass

  string vector_root = "tb/vectors";

  localparam int FILE_ENTRIES = 32768;
  localparam bit [127:0] WIDE_FILL = {4{32'hdead_beef}};
  localparam bit [63:0] NARROW_FILL = {2{32'hdead_beef}};

  bit [127:0] wide_file   [0:FILE_ENTRIES-1];
  bit [63:0]  narrow_file [0:FILE_ENTRIES-1];

  // The fill pattern marks entries that the file did not reach, so a short or long file fails.
  function automatic void read_wide(string path, int count);
    if (count + 1 > FILE_ENTRIES)
      fail($sformatf("%s needs %0d entries, the reader holds %0d", path, count, FILE_ENTRIES - 1));
    for (int i = 0; i <= count; i++)
      wide_file[i] = WIDE_FILL;
    $readmemh(path, wide_file);
    for (int i = 0; i < count; i++)
      if (wide_file[i] == WIDE_FILL)
        fail($sformatf("%s has fewer than %0d entries", path, count));
    if (wide_file[count] != WIDE_FILL)
      fail($sformatf("%s has more than %0d entries", path, count));
  endfunction

  function automatic void read_narrow(string path, int count);
    if (count + 1 > FILE_ENTRIES)
      fail($sformatf("%s needs %0d entries, the reader holds %0d", path, count, FILE_ENTRIES - 1));
    for (int i = 0; i <= count; i++)
      narrow_file[i] = NARROW_FILL;
    $readmemh(path, narrow_file);
    for (int i = 0; i < count; i++)
      if (narrow_file[i] == NARROW_FILL)
        fail($sformatf("%s has fewer than %0d entries", path, count));
    if (narrow_file[count] != NARROW_FILL)
      fail($sformatf("%s has more than %0d entries", path, count));
  endfunction

  // meta.txt holds a name and a value on each line, with a space, '=' or ':' between them.
  function automatic void read_meta(string path, surface image);
    int    file;
    string line;
    string key;
    int    value;
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    while ($fgets(line, file) > 0) begin
      for (int i = 0; i < line.len(); i++)
        if (line[i] == "=" || line[i] == ":" || line[i] == ",")
          line[i] = " ";
      if ($sscanf(line, "%s %d", key, value) == 2) begin
        if (key == "W" || key == "width")
          image.width = value;
        if (key == "S" || key == "strips" || key == "height")
          image.strips = value;
      end
    end
    $fclose(file);
    if (image.width < 1 || image.width > 128 || image.strips < 1 || image.strips > 1024)
      fail($sformatf("%s gives W %0d and S %0d", path, image.width, image.strips));
  endfunction

  function automatic surface load_surface(string name);
    surface image = new();
    string  folder = {vector_root, "/", name};
    int     total = 0;
    image.name = name;
    read_meta({folder, "/meta.txt"}, image);

    read_narrow({folder, "/strip_words.hex"}, image.strips);
    for (int s = 0; s < image.strips; s++) begin
      image.strip_start.push_back(total);
      image.strip_words.push_back(int'(narrow_file[s]));
      total += int'(narrow_file[s]);
    end

    read_wide({folder, "/pixels.hex"}, 4 * image.width * image.strips);
    for (int i = 0; i < 4 * image.width * image.strips; i++)
      image.pixels.push_back(wide_file[i]);

    read_wide({folder, "/headers.hex"}, image.header_beats() * image.strips);
    for (int i = 0; i < image.header_beats() * image.strips; i++)
      image.headers.push_back(wide_file[i]);

    read_wide({folder, "/data.hex"}, total);
    for (int i = 0; i < total; i++)
      image.data.push_back(wide_file[i]);

    read_narrow({folder, "/display.hex"}, 8 * image.width * image.strips);
    for (int i = 0; i < 8 * image.width * image.strips; i++)
      image.display.push_back(narrow_file[i]);

    read_narrow({folder, "/block_last_word.hex"}, image.width * image.strips);
    for (int i = 0; i < image.width * image.strips; i++)
      image.block_last_word.push_back(int'(narrow_file[i]));

    note($sformatf("surface %s: W %0d S %0d, %0d data words", name, image.width, image.strips, total));
    return image;
  endfunction

  // PLACEMENT IN MEMORY

  typedef struct {
    bit [39:0]   header_base;
    bit [39:0]   data_base;
    int unsigned pitch;
  } placement_t;

  function automatic placement_t make_placement(surface image, bit [39:0] header_base,
                                                bit [39:0] data_base, int extra_pitch_units);
    placement_t place;
    place.header_base = header_base;
    place.data_base = data_base;
    place.pitch = ((64 * image.width + 255) / 256 + extra_pitch_units) * 256;
    return place;
  endfunction

  function automatic bit [31:0] size_word(surface image);
    return 32'(image.width - 1) | (32'(image.strips - 1) << 16);
  endfunction

  // MEMORY KNOBS

  int aw_ready_percent = 100;
  int w_ready_percent  = 100;
  int ar_ready_percent = 100;
  int b_latency_min    = 4;
  int b_latency_max    = 4;
  int b_gap_percent    = 0;
  int b_errors_left    = 0;
  int r_latency_min    = 20;
  int r_latency_max    = 20;
  int r_gap_percent    = 0;
  int r_errors_left    = 0;
  real r_last_from_ns  = -1;                // the decode job's last data beat is not offered before this time
  bit b_error_last     = 0;                 // error on the last write response of the job
  real b_last_from_ns  = -1;                // the job's last write response is not offered before this time
  bit header_runs      = 0;

  // ENCODE SCOREBOARD

  bit         encode_active = 0;
  surface     encode_image;
  placement_t encode_place;
  bit [127:0] write_expected [bit [35:0]];
  bit         write_seen     [bit [35:0]];
  bit         write_burst_seen [bit [35:0]];
  int         encode_beats_expected;
  int         encode_bursts_expected;
  int         encode_beats_written;
  int         encode_bursts_seen;
  int         encode_responses;
  real        encode_last_response_ns;
  real        encode_last_write_ns;         // last W beat of the job, data or header

  function automatic void begin_encode(surface image, placement_t place);
    int hb = image.header_beats();
    encode_image = image;
    encode_place = place;
    write_expected.delete();
    write_seen.delete();
    write_burst_seen.delete();
    encode_beats_expected = 0;
    encode_bursts_expected = 0;
    encode_beats_written = 0;
    encode_bursts_seen = 0;
    encode_responses = 0;
    for (int s = 0; s < image.strips; s++) begin
      for (int j = 0; j < hb; j++)
        write_expected[36'((place.header_base + 40'(s) * 1024 + 40'(j) * 16) >> 4)] = image.headers[s * hb + j];
      for (int w = 0; w < image.strip_words[s]; w++)
        write_expected[36'((place.data_base + 40'(s) * 40'(place.pitch) + 40'(w) * 16) >> 4)] =
          image.data[image.strip_start[s] + w];
      encode_beats_expected += hb + image.strip_words[s];
      encode_bursts_expected += (hb + 1) / 2 + (image.strip_words[s] + 7) / 8;
    end
    encode_active = 1;
    allow_ns(encode_budget_ns(image));
  endfunction

  // CLEARED DESCRIPTOR
  // A START written before any descriptor register after rst_fab_n launches the cleared descriptor:
  // one block, one strip, headers and data both from address 0. Its bursts are told apart by their
  // IDs, and its W beats are checked in the order of their bursts.

  bit         encode_by_id = 0;
  bit [127:0] write_order[$];

  function automatic int check_cleared_request(bit [3:0] id, bit [39:0] address, bit [7:0] length,
                                               bit [2:0] size, bit [1:0] burst);
    surface image = encode_image;
    string  what = $sformatf("AW id %0d address %010h length %0d (cleared descriptor)", id, address, length);
    int     beats = int'(length) + 1;
    int     index = int'(address / 16);
    int     expected_beats;
    if (!encode_active)
      fail({what, " with no encode job running"});
    if (burst != 2'b01 || size != 3'd4)
      fail($sformatf("%s: burst type %0d size %0d, expected INCR of 16 bytes", what, burst, size));
    if (id == 1) begin
      if (address % 32 != 0 || index >= image.header_beats())
        fail({what, ": not a header burst start"});
      expected_beats = image.header_beats() - index;
      if (expected_beats > 2)
        expected_beats = 2;
      for (int k = 0; k < beats && index + k < image.header_beats(); k++)
        write_order.push_back(image.headers[index + k]);
    end else if (id == 0) begin
      if (address % 128 != 0 || index >= image.strip_words[0])
        fail({what, ": not a data burst start"});
      expected_beats = image.strip_words[0] - index;
      if (expected_beats > 8)
        expected_beats = 8;
      for (int k = 0; k < beats && index + k < image.strip_words[0]; k++)
        write_order.push_back(image.data[index + k]);
    end else begin
      fail({what, ": AWID other than 0 or 1"});
    end
    if (beats != expected_beats)
      fail($sformatf("%s: %0d beats, expected %0d", what, beats, expected_beats));
    encode_bursts_seen++;
    return beats;
  endfunction

  function automatic void check_cleared_beat(bit [39:0] address, bit [127:0] data, bit [15:0] strobe);
    bit [127:0] expected;
    if (write_order.size() == 0)
      fail($sformatf("W beat to %010h beyond the bursts of the cleared descriptor", address));
    expected = write_order.pop_front();
    if (strobe != 16'hffff)
      fail($sformatf("W beat to %010h has strobes %04h", address, strobe));
    if (data != expected)
      fail($sformatf("W beat to %010h is %032h, expected %032h (cleared descriptor)", address, data, expected));
    encode_beats_written++;
  endfunction

  // Checks one AW request against the running encode job and returns the burst length in beats.
  function automatic int check_write_request(bit [3:0] id, bit [39:0] address, bit [7:0] length,
                                             bit [2:0] size, bit [1:0] burst);
    surface     image = encode_image;
    placement_t place = encode_place;
    string      what = $sformatf("AW id %0d address %010h length %0d", id, address, length);
    int         beats = int'(length) + 1;
    int         expected_beats;
    bit [39:0]  offset;
    int         strip;
    int         index;
    if (encode_by_id)
      return check_cleared_request(id, address, length, size, burst);
    if (!encode_active)
      fail({what, " with no encode job running"});
    if (burst != 2'b01 || size != 3'd4)
      fail($sformatf("%s: burst type %0d size %0d, expected INCR of 16 bytes", what, burst, size));
    if (int'(address[11:0]) + 16 * beats > 4096)
      fail({what, " crosses a 4 KB boundary"});
    if (address >= place.data_base && address < place.data_base + 40'(image.strips) * 40'(place.pitch)) begin
      offset = address - place.data_base;
      strip = int'(offset / 40'(place.pitch));
      index = int'((offset % 40'(place.pitch)) / 16);
      if (id != 0)
        fail({what, ": data burst with AWID other than 0"});
      if (offset % 128 != 0 || index >= image.strip_words[strip])
        fail($sformatf("%s: not a data burst start of strip %0d (%0d words)", what, strip, image.strip_words[strip]));
      expected_beats = image.strip_words[strip] - index;
      if (expected_beats > 8)
        expected_beats = 8;
    end else if (address >= place.header_base && address < place.header_base + 40'(image.strips) * 1024) begin
      offset = address - place.header_base;
      strip = int'(offset / 1024);
      index = int'((offset % 1024) / 16);
      if (id != 1)
        fail({what, ": header burst with AWID other than 1"});
      if (offset % 32 != 0 || index >= image.header_beats())
        fail($sformatf("%s: not a header burst start of strip %0d", what, strip));
      expected_beats = image.header_beats() - index;
      if (expected_beats > 2)
        expected_beats = 2;
    end else begin
      fail({what, " lies outside the encode job's header and data regions"});
    end
    if (beats != expected_beats)
      fail($sformatf("%s: %0d beats, expected %0d", what, beats, expected_beats));
    if (write_burst_seen.exists(36'(address >> 4)))
      fail({what, " was requested twice in one job"});
    write_burst_seen[36'(address >> 4)] = 1;
    encode_bursts_seen++;
    return beats;
  endfunction

  function automatic void check_write_beat(bit [39:0] address, bit [127:0] data, bit [15:0] strobe);
    bit [35:0] key = 36'(address >> 4);
    if (encode_by_id) begin
      check_cleared_beat(address, data, strobe);
      return;
    end
    if (!write_expected.exists(key))
      fail($sformatf("W beat to %010h, which the encode job does not write", address));
    if (strobe != 16'hffff)
      fail($sformatf("W beat to %010h has strobes %04h", address, strobe));
    if (write_seen.exists(key))
      fail($sformatf("W beat to %010h written twice", address));
    if (data != write_expected[key])
      fail($sformatf("W beat to %010h is %032h, expected %032h", address, data, write_expected[key]));
    write_seen[key] = 1;
    encode_beats_written++;
    encode_last_write_ns = now_ns();
  endfunction

  function automatic bit encode_complete();
    return encode_beats_written == encode_beats_expected && encode_responses == encode_bursts_expected;
  endfunction

  function automatic void check_encode_complete();
    if (encode_bursts_seen != encode_bursts_expected)
      fail($sformatf("encode job %s: %0d of %0d write bursts requested", encode_image.name,
                     encode_bursts_seen, encode_bursts_expected));
    if (encode_beats_written != encode_beats_expected)
      fail($sformatf("encode job %s: %0d of %0d beats written", encode_image.name,
                     encode_beats_written, encode_beats_expected));
    if (encode_responses != encode_bursts_expected)
      fail($sformatf("encode job %s: %0d of %0d write responses taken", encode_image.name,
                     encode_responses, encode_bursts_expected));
  endfunction

  // DECODE SCOREBOARD

  bit         decode_active = 0;
  surface     decode_image;
  placement_t decode_place;
  bit [127:0] read_image [bit [35:0]];
  bit         read_burst_seen [bit [35:0]];
  int         header_delivered[];
  int         data_delivered[];
  real        data_beat_ns [int];
  real        read_first_ns;              // first AR of the running decode job, -1 before it

  function automatic void begin_decode(surface image, placement_t place);
    int hb = image.header_beats();
    decode_image = image;
    decode_place = place;
    read_image.delete();
    read_burst_seen.delete();
    read_first_ns = -1;
    data_beat_ns.delete();
    header_delivered = new[image.strips];
    data_delivered = new[image.strips];
    for (int s = 0; s < image.strips; s++) begin
      for (int j = 0; j < hb; j++)
        read_image[36'((place.header_base + 40'(s) * 1024 + 40'(j) * 16) >> 4)] = image.headers[s * hb + j];
      for (int w = 0; w < image.strip_words[s]; w++)
        read_image[36'((place.data_base + 40'(s) * 40'(place.pitch) + 40'(w) * 16) >> 4)] =
          image.data[image.strip_start[s] + w];
    end
    begin_line_buffer();
    decode_active = 1;
    allow_ns(decode_budget_ns(image));
  endfunction

  typedef struct {
    int beats;
    int strip;
    int index;
    bit header;
  } read_target_t;

  // Checks one AR request against the running decode job and the order rules.
  function automatic read_target_t check_read_request(bit [3:0] id, bit [39:0] address, bit [7:0] length,
                                                      bit [2:0] size, bit [1:0] burst);
    read_target_t target;
    int           strip = 0;
    int           index = 0;
    surface       image = decode_image;
    placement_t place = decode_place;
    string      what = $sformatf("AR id %0d address %010h length %0d", id, address, length);
    int         beats = int'(length) + 1;
    int         expected_beats;
    bit [39:0]  offset;
    target.header = 0;
    if (!decode_active)
      fail({what, " with no decode job running"});
    if (burst != 2'b01 || size != 3'd4)
      fail($sformatf("%s: burst type %0d size %0d, expected INCR of 16 bytes", what, burst, size));
    if (int'(address[11:0]) + 16 * beats > 4096)
      fail({what, " crosses a 4 KB boundary"});
    if (address >= place.header_base && address < place.header_base + 40'(image.strips) * 1024) begin
      offset = address - place.header_base;
      strip = int'(offset / 1024);
      index = int'((offset % 1024) / 16);
      target.header = 1;
      if (id != 1)
        fail({what, ": header burst with ARID other than 1"});
      if (offset % 256 != 0 || index >= image.header_beats())
        fail($sformatf("%s: not a header burst start of strip %0d", what, strip));
      expected_beats = image.header_beats() - index;
      if (expected_beats > 16)
        expected_beats = 16;
      if (strip > 0 && data_delivered[strip - 1] != image.strip_words[strip - 1])
        fail($sformatf("%s: headers of strip %0d requested before the last data beat of strip %0d (%0d of %0d taken)",
                       what, strip, strip - 1, data_delivered[strip - 1], image.strip_words[strip - 1]));
    end else if (address >= place.data_base && address < place.data_base + 40'(image.strips) * 40'(place.pitch)) begin
      offset = address - place.data_base;
      strip = int'(offset / 40'(place.pitch));
      index = int'((offset % 40'(place.pitch)) / 16);
      if (id != 0)
        fail({what, ": data burst with ARID other than 0"});
      if (offset % 256 != 0 || index >= image.strip_words[strip])
        fail($sformatf("%s: not a data burst start of strip %0d (%0d words)", what, strip, image.strip_words[strip]));
      expected_beats = image.strip_words[strip] - index;
      if (expected_beats > 16)
        expected_beats = 16;
      if (header_delivered[strip] != image.header_beats())
        fail($sformatf("%s: data of strip %0d requested with %0d of %0d header beats taken",
                       what, strip, header_delivered[strip], image.header_beats()));
    end else begin
      fail({what, " lies outside the decode job's header and data regions"});
    end
    if (beats != expected_beats)
      fail($sformatf("%s: %0d beats, expected %0d", what, beats, expected_beats));
    if (read_burst_seen.exists(36'(address >> 4)))
      fail({what, " was requested twice in one job"});
    read_burst_seen[36'(address >> 4)] = 1;
    if (read_first_ns < 0)
      read_first_ns = now_ns();
    target.beats = beats;
    target.strip = strip;
    target.index = index;
    return target;
  endfunction

  function automatic bit [127:0] read_beat(bit [39:0] address);
    bit [35:0] key = 36'(address >> 4);
    if (!read_image.exists(key))
      fail($sformatf("read of %010h, which holds nothing of the decode job", address));
    return read_image[key];
  endfunction

  function automatic void record_read_beat(bit header, int strip, int index);
    if (header) begin
      header_delivered[strip]++;
    end else begin
      data_delivered[strip]++;
      data_beat_ns[strip * 1024 + index] = now_ns();
    end
  endfunction

  // LINE BUFFER MONITOR

  int    line_strip;              // strip of the job now being written
  int    line_slot;               // line-buffer strip (0 or 1) it goes to, -1 before its first write
  int    line_writes;
  bit    line_rows [128][4];
  int    line_blocks_done;
  real   line_first_block_ns;
  real   line_last_strip_ns = 0;  // last write of the last strip completed
  real   line_ignore_until_ns = 0;
  real   decode_span_ns = 0;
  int    decode_pixels = 0;
  real   decode_strip_rate_min = 0;
  int    headers_in_window = 0;     // header beats taken between a strip's first and last completed block
  int    worst_latency = -1;
  string worst_latency_where = "";
  int    slot_width [2] = '{0, 0};  // blocks of the strip last filled into each line-buffer strip
  real   slot_freed_ns = -1;        // last read of a line-buffer strip
  real   decoder_busy_ns = 0;       // last read request, outstanding read or line-buffer write
  real   wake_from_ns = -1;         // strip freed while the decoder region was stopped
  int    wake_cycles = -1;          // first such wake's delay to AR valid in this run

  // Called with each header beat taken. The decode rate of a strip is measured from its first
  // completed block to its last one, so a beat taken between the two falls inside that window.
  // The line-buffer writes of the same edge come from other processes, so the beat is judged at
  // the falling edge that follows (judge_edge).
  int    header_beats_unjudged = 0;

  function automatic void header_beat_taken();
    header_beats_unjudged++;
  endfunction

  function automatic void begin_line_buffer();
    line_strip = 0;
    line_slot = -1;
    wake_from_ns = -1;
    line_writes = 0;
    line_blocks_done = 0;
    foreach (line_rows[b, r])
      line_rows[b][r] = 0;
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  function automatic string missing_rows();
    for (int b = 0; b < decode_image.width; b++)
      for (int r = 0; r < 4; r++)
        if (!line_rows[b][r])
          return $sformatf(", first missing: block %0d row %0d", b, r);
    return "";
  endfunction

  // Called by the fakeram_256x128 model on every write. The instance name gives the strip
  // (strip0, strip1) and the half (upper for lines 0-1, lower for lines 2-3), and the address
  // is line * 128 + block.
  function automatic void line_buffer_write(string macro_name, bit [7:0] address);
    int  slot;
    int  row;
    int  block = int'(address[6:0]);
    int  latency;
    int  key;
    real rate;
    real span;
    decoder_busy_ns = now_ns();
    if (!checks_enabled || now_ns() < line_ignore_until_ns)
      return;
    slot = contains(macro_name, "strip1") ? 1 : contains(macro_name, "strip0") ? 0 : -1;
    row = contains(macro_name, "lower") ? 2 : contains(macro_name, "upper") ? 0 : -1;
    if (slot < 0 || row < 0)
      fail({"line-buffer write from a macro named ", macro_name});
    row += int'(address[7]);
    if (!decode_active)
      fail($sformatf("line-buffer write to %s address %0d with no decode job running", macro_name, address));
    if (line_strip >= decode_image.strips)
      fail($sformatf("line-buffer write to %s beyond the last strip of the job", macro_name));
    if (block >= decode_image.width)
      fail($sformatf("line-buffer write to block %0d of a surface %0d blocks wide", block, decode_image.width));
    if (line_slot < 0)
      line_slot = slot;
    if (slot != line_slot)
      fail($sformatf("line-buffer strip %0d written while strip %0d of the job in strip %0d has %0d of %0d writes%s",
                     slot, line_strip, line_slot, line_writes, 4 * decode_image.width, missing_rows()));
    if (line_rows[block][row])
      fail($sformatf("row %0d of block %0d of strip %0d written twice", row, block, line_strip));
    line_rows[block][row] = 1;
    line_writes++;

    if (line_rows[block][0] && line_rows[block][1] && line_rows[block][2] && line_rows[block][3]) begin
      key = line_strip * 1024 + decode_image.block_last_word[line_strip * decode_image.width + block];
      if (!data_beat_ns.exists(key) || data_beat_ns[key] > now_ns() - 0.001)
        fail($sformatf("block %0d of strip %0d written before its last data word arrived", block, line_strip));
      latency = $rtoi((now_ns() - data_beat_ns[key]) / core_period_ns + 0.5);
      if (line_blocks_done == 0)
        line_first_block_ns = now_ns();
      line_blocks_done++;
      if (latency > worst_latency) begin
        worst_latency = latency;
        worst_latency_where = $sformatf("%s strip %0d block %0d", decode_image.name, line_strip, block);
      end
    end

    // The rate within a strip runs from its first completed block to its last one.
    if (line_writes == 4 * decode_image.width) begin
      line_last_strip_ns = now_ns();
      slot_width[line_slot] = decode_image.width;
      span = now_ns() - line_first_block_ns;
      if (decode_image.width > 1 && span > 0) begin
        rate = 16.0 * (decode_image.width - 1) / span;
        if (decode_pixels == 0 || rate < decode_strip_rate_min)
          decode_strip_rate_min = rate;
        decode_span_ns += span;
        decode_pixels += 16 * (decode_image.width - 1);
      end
      line_strip++;
      line_slot = -1;
      line_writes = 0;
      line_blocks_done = 0;
      foreach (line_rows[b, r])
        line_rows[b][r] = 0;
    end
  endfunction

  // Called by the fakeram_256x128 model on every read. A strip is freed by the read of its last
  // block on line 3, in the lower macro. If the decoder sat idle long enough for its region to stop,
  // this wake gets no clocked edge before t0+2 and the request still has to pass the AR slice. The
  // gate's wake steps are fixed, so every such wake must give the same delay. Whether the decoder
  // was busy on the same edge comes from other processes, so the read is judged at the falling
  // edge that follows (judge_edge).
  bit        strip_read_unjudged = 0;
  string     strip_read_macro;
  bit [7:0]  strip_read_address;
  real       strip_read_ns;

  function automatic void line_buffer_read(string macro_name, bit [7:0] address);
    if (!checks_enabled || !address[7] || !contains(macro_name, "lower"))
      return;
    strip_read_unjudged = 1;
    strip_read_macro = macro_name;
    strip_read_address = address;
    strip_read_ns = now_ns();
  endfunction

  function automatic void judge_strip_read();
    int  slot;
    real quiet;
    slot = contains(strip_read_macro, "strip1") ? 1 : 0;
    if (int'(strip_read_address[6:0]) != slot_width[slot] - 1)
      return;
    quiet = DECODER_QUIET * core_period_ns;
    if (decode_active && read_first_ns >= 0 && strip_read_ns - decoder_busy_ns >= quiet
        && strip_read_ns - slot_freed_ns >= quiet)
      wake_from_ns = strip_read_ns;
    else
      wake_from_ns = -1;
    slot_freed_ns = strip_read_ns;
  endfunction

  // Called at each falling clk_core edge, once every process of the rising edge before it has run.
  function automatic void judge_edge();
    if (header_beats_unjudged > 0 && line_blocks_done > 0 && line_blocks_done < decode_image.width)
      headers_in_window += header_beats_unjudged;
    header_beats_unjudged = 0;
    if (strip_read_unjudged)
      judge_strip_read();
    strip_read_unjudged = 0;
  endfunction

  // Called with each AR valid sampled at a clock edge, so it rose one edge earlier.
  function automatic void check_decoder_wake();
    int rise;
    if (wake_from_ns < 0)
      return;
    rise = $rtoi((now_ns() - wake_from_ns) / core_period_ns + 0.5) - 1;
    wake_from_ns = -1;
    if (!decode_active)
      return;
    if (rise < DECODER_WAKE)
      fail($sformatf("AR valid rose %0d cycles after a line-buffer strip was freed for a stopped decoder, at least %0d expected",
                     rise, DECODER_WAKE));
    if (wake_cycles < 0)
      wake_cycles = rise;
    if (rise != wake_cycles)
      fail($sformatf("AR valid rose %0d cycles after a line-buffer strip was freed for a stopped decoder, %0d at the first such wake",
                     rise, wake_cycles));
  endfunction

  function automatic bit decode_complete();
    return line_strip == decode_image.strips;
  endfunction

  function automatic void check_decode_complete();
    for (int s = 0; s < decode_image.strips; s++) begin
      if (header_delivered[s] != decode_image.header_beats())
        fail($sformatf("decode job %s: %0d of %0d header beats of strip %0d read", decode_image.name,
                       header_delivered[s], decode_image.header_beats(), s));
      if (data_delivered[s] != decode_image.strip_words[s])
        fail($sformatf("decode job %s: %0d of %0d data words of strip %0d read", decode_image.name,
                       data_delivered[s], decode_image.strip_words[s], s));
    end
    if (line_strip != decode_image.strips)
      fail($sformatf("decode job %s: %0d of %0d strips written into the line buffer", decode_image.name,
                     line_strip, decode_image.strips));
  endfunction

  function automatic void reset_decode_rate();
    decode_span_ns = 0;
    decode_pixels = 0;
    decode_strip_rate_min = 0;
    headers_in_window = 0;
  endfunction

  // PIXEL SOURCE

  typedef struct {
    bit [127:0] data;
    bit         last;
  } pixel_beat_t;

  pixel_beat_t pixel_queue[$];
  int  pixel_allowance = 0;       // beats the running encode job may still take
  int  pixel_gap_percent = 0;
  int  pixel_pause_beats = 0;     // pause after this many beats, 0 for none
  real pixel_pause_ns = 0;
  bit  pixel_hold = 0;
  bit  pixel_release_next = 0;    // offer a beat on the clock edge that releases the core reset
  int  pixel_wake_worst = -1;
  int  pixel_wake_expected = -1;  // exact pix_tready delay after a pause, -1 for the bound alone
  int  pixels_accepted = 0;
  real pixel_first_ns = 0;
  real pixel_last_ns = 0;

  function automatic void queue_pixels(surface image, int tlast_at = -1);
    pixel_beat_t beat;
    int count = image.pixels.size();
    if (tlast_at < 0)
      tlast_at = count - 1;
    foreach (image.pixels[i]) begin
      beat.data = image.pixels[i];
      beat.last = (i == tlast_at);
      pixel_queue.push_back(beat);
    end
  endfunction

  // DISPLAY SCOREBOARD

  bit [63:0] display_expected[$];
  int        display_taken = 0;
  real       display_last_ns = 0;
  bit        display_resync = 0;
  bit [63:0] display_after_reset[$];
  int        display_abort_allowance = -1;   // beats still allowed after a core reset, -1 without one
  int        display_ready_percent = 100;
  int        display_on_cycles = 0;
  int        display_off_cycles = 0;
  bit        display_hold = 0;

  function automatic void display_begin(surface image);
    if (display_abort_allowance >= 0) begin
      display_expected.delete();
      display_abort_allowance = -1;
    end
    foreach (image.display[i])
      display_expected.push_back(image.display[i]);
  endfunction

  function automatic void display_beat(bit [63:0] value);
    display_last_ns = now_ns();
    if (display_resync) begin
      display_after_reset.push_back(value);
      return;
    end
    if (display_abort_allowance == 0)
      fail($sformatf("display beat %016h after the core reset beyond the beats already offered", value));
    if (display_expected.size() == 0)
      fail($sformatf("display beat %016h with no entry expected", value));
    if (value != display_expected[0])
      fail($sformatf("display entry %0d is %016h, expected %016h", display_taken, value, display_expected[0]));
    void'(display_expected.pop_front());
    display_taken++;
    if (display_abort_allowance > 0)
      display_abort_allowance--;
  endfunction

  function automatic void display_core_reset(int allowance);
    display_abort_allowance = allowance;
  endfunction

  function automatic void display_reset_begin();
    display_resync = 1;
    display_after_reset.delete();
  endfunction

  // After a display reset the stream goes on with the next unread entries, so what arrived must
  // equal the tail of the expected stream, and no more than the FIFO and its registers can be lost.
  function automatic void display_resync_check(int loss_limit);
    int count = display_after_reset.size();
    int skipped = display_expected.size() - count;
    if (skipped < 0)
      fail($sformatf("%0d display beats after the display reset, only %0d entries remained", count,
                     display_expected.size()));
    if (skipped > loss_limit)
      fail($sformatf("display reset lost %0d entries, at most %0d allowed", skipped, loss_limit));
    for (int i = 0; i < count; i++)
      if (display_after_reset[i] != display_expected[skipped + i])
        fail($sformatf("display beat %0d after the display reset is %016h, expected %016h", i,
                       display_after_reset[i], display_expected[skipped + i]));
    note($sformatf("display reset skipped %0d entries, %0d followed", skipped, count));
    display_taken += count;
    display_expected.delete();
    display_after_reset.delete();
    display_resync = 0;
  endfunction

  function automatic string job_progress();
    string text = "";
    if (encode_active)
      text = $sformatf("encode %s: %0d of %0d pixel beats taken, %0d of %0d beats written, %0d of %0d responses",
                       encode_image.name, pixels_accepted, encode_image.pixels.size(), encode_beats_written,
                       encode_beats_expected, encode_responses, encode_bursts_expected);
    if (decode_active)
      text = {text, text.len() > 0 ? "; " : "", $sformatf("decode %s: %0d of %0d strips written",
                                                         decode_image.name, line_strip, decode_image.strips)};
    return text.len() > 0 ? text : "no job open";
  endfunction

  // JOB BUDGETS

  // Longest expected time of an encode job: every pixel beat, W beat, AW request and response at the
  // lowest rate that the traffic settings give, one after another, and the response latency.
  function automatic real encode_budget_ns(surface image);
    real cycles;
    cycles = image.pixels.size() * 100.0 / (100 - pixel_gap_percent)
             + encode_beats_expected * 100.0 / w_ready_percent
             + encode_bursts_expected * (100.0 / aw_ready_percent + 100.0 / (100 - b_gap_percent))
             + b_latency_max;
    return cycles * core_period_ns + JOB_OVERHEAD_NS;
  endfunction

  // Longest expected time of a decode job: every R beat at the lowest rate that the traffic settings
  // give, every burst's request and latency one after another, and every display entry at the
  // display's ready rate.
  function automatic real decode_budget_ns(surface image);
    int  hb = image.header_beats();
    int  beats = 0;
    int  bursts = 0;
    real ready = display_ready_percent;
    real cycles;
    for (int s = 0; s < image.strips; s++) begin
      beats += hb + image.strip_words[s];
      bursts += (hb + 15) / 16 + (image.strip_words[s] + 15) / 16;
    end
    if (display_on_cycles > 0)
      ready = 100.0 * display_on_cycles / (display_on_cycles + display_off_cycles);
    if (ready < 1)
      ready = 1;
    cycles = beats * 100.0 / (100 - r_gap_percent) + bursts * (100.0 / ar_ready_percent + r_latency_max);
    return cycles * core_period_ns + image.display.size() * disp_period_ns * 100.0 / ready + JOB_OVERHEAD_NS;
  endfunction

  // REGISTER PORT
  // Tests reach the AHB master through a request queue, so every access shares one bus process.

  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] value;
  } ahb_request_t;

  int           fab_falls = 0;            // falling clk_fab edges, counted after irq_level is sampled
  real          fab_fall_ns = -1;
  bit           irq_level = 0;
  ahb_request_t ahb_requests[$];
  bit [31:0]    ahb_results [int];
  int           ahb_issued = 0;
  int           ahb_completed = 0;
  bit           ahb_release_next = 0;     // start the next request on the edge that releases rst_fab_n
  bit [31:0]    irq_seen = 0;
  bit [31:0]    irq_allowed = 0;
  bit           use_irq = 1;

  // Waits for the next falling clk_fab edge, after the monitor that counts it. A wait on a named
  // event can end early in the simulator when the event fired in the time step before, so the
  // edges are counted instead.
  task automatic next_fab_edge();
    int mark = fab_falls;
    wait (fab_falls != mark);
    if (now_ns() != fab_fall_ns)
      fail("a wait for a falling clk_fab edge ended off the edge");
  endtask

  class register_port;

    task automatic wait_cycles(int cycles);
      repeat (cycles) next_fab_edge();
    endtask

    task automatic wait_ns(real delay_ns);
      real limit = now_ns() + delay_ns;
      allow_ns(delay_ns);
      while (now_ns() < limit)
        next_fab_edge();
    endtask

    task automatic transfer(bit write, bit [11:0] address, bit [31:0] value, output bit [31:0] result);
      int ticket = ahb_issued;
      ahb_issued++;
      ahb_requests.push_back('{write, address, value});
      while (ahb_completed <= ticket)
        next_fab_edge();
      result = ahb_results[ticket];
      ahb_results.delete(ticket);
    endtask

    task automatic write(bit [11:0] address, bit [31:0] value);
      bit [31:0] unused;
      transfer(1, address, value, unused);
    endtask

    task automatic read(bit [11:0] address, output bit [31:0] value);
      transfer(0, address, 0, value);
    endtask

    // Queues several reads at once, so they go out back to back.
    task automatic read_run(bit [11:0] address, int count, output bit [31:0] values[$]);
      int first = ahb_issued;
      values.delete();
      for (int i = 0; i < count; i++) begin
        ahb_requests.push_back('{1'b0, address, 32'h0});
        ahb_issued++;
      end
      while (ahb_completed < first + count)
        next_fab_edge();
      for (int i = 0; i < count; i++) begin
        values.push_back(ahb_results[first + i]);
        ahb_results.delete(first + i);
      end
    endtask

    task automatic check(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, string what);
      bit [31:0] value;
      read(address, value);
      if ((value & mask) != (expected & mask))
        fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, value,
                       expected, mask));
    endtask

    task automatic write_descriptor(bit decode, surface image, placement_t place);
      bit [11:0] base = decode ? REG_DEC_HEADER_BASE : REG_ENC_HEADER_BASE;
      bit [31:0] values [4];
      values[0] = place.header_base[39:8];
      values[1] = place.data_base[39:8];
      values[2] = place.pitch / 256;
      values[3] = size_word(image);
      for (int i = 0; i < 4; i++)
        write(base + 12'(4 * i), values[i]);
      for (int i = 0; i < 4; i++)
        check(base + 12'(4 * i), values[i], 32'hffff_ffff, "descriptor read back");
    endtask

    // Reads IRQ_STATUS, clears what it shows and keeps it in irq_seen.
    // A bit that arrives after the read stays pending for the next call.
    task automatic collect_irq();
      bit [31:0] value;
      bit [31:0] again;
      read(REG_IRQ_STATUS, value);
      if ((value & ~(32'h3 | irq_allowed)) != 0)
        fail($sformatf("IRQ_STATUS %08h has unexpected bits (allowed %08h)", value, 32'h3 | irq_allowed));
      if (value != 0) begin
        write(REG_IRQ_STATUS, value);
        wait_cycles(4);
        if (irq_level) begin
          read(REG_IRQ_STATUS, again);
          if (again == 0)
            fail("irq stays high with IRQ_STATUS clear");
        end
      end
      irq_seen |= value;
    endtask

    task automatic wait_done(bit [31:0] bits, real timeout_ns = 40000);
      real       limit = now_ns() + timeout_ns;
      bit [31:0] status;
      bit [31:0] pending;
      while ((irq_seen & bits) != bits) begin
        if (use_irq) begin
          while (!irq_level) begin
            next_fab_edge();
            if (now_ns() > limit) begin
              read(REG_STATUS, status);
              read(REG_IRQ_STATUS, pending);
              fail($sformatf("no irq for IRQ_STATUS bits %08h within %0.0f ns, STATUS %08h IRQ_STATUS %08h (%s)",
                             bits, timeout_ns, status, pending, job_progress()));
            end
          end
          collect_irq();
        end else begin
          wait_cycles(6);
          read(REG_STATUS, status);
          if ((status & bits & 32'h3) == 0)
            collect_irq();
        end
        if (now_ns() > limit)
          fail($sformatf("IRQ_STATUS bits %08h not seen within %0.0f ns (seen %08h, %s)", bits, timeout_ns,
                         irq_seen, job_progress()));
      end
      irq_seen &= ~bits;
    endtask

    task automatic wait_status(bit [31:0] mask, bit [31:0] value, string what, real timeout_ns = 2000);
      real       limit = now_ns() + timeout_ns;
      bit [31:0] status;
      read(REG_STATUS, status);
      while ((status & mask) != value) begin
        if (now_ns() > limit)
          fail($sformatf("%s: STATUS reads %08h, expected %08h under mask %08h", what, status, value, mask));
        read(REG_STATUS, status);
      end
    endtask

  endclass

endpackage
