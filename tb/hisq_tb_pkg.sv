`timescale 1ns/1ps

package hisq_tb_pkg;

  localparam int WORDS = 1024;
  localparam int REQUESTS = 5120;
  localparam int MAX_ITERATIONS = 64;
  localparam int INNER_WORDS = 128 * 48 + 43;
  localparam int OUTER_WORDS = 128 * 51 + 45;
  localparam int ITERATION_WORDS = INNER_WORDS + OUTER_WORDS;
  localparam int PASS_REQUESTS = 128 * 17 * 8;
  localparam int HALO_DEPTH = 32;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_COMMAND = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_STATUS_CLEAR = 12'h00c;
  localparam logic [11:0] REG_MASS = 12'h010;
  localparam logic [11:0] REG_DOT_POINT = 12'h014;
  localparam logic [11:0] REG_ITERATIONS = 12'h018;
  localparam logic [11:0] REG_SCRATCH = 12'h01c;
  localparam logic [31:0] ID_VALUE = 32'h4849_5351;

  localparam int OP_RESUME = 0;
  localparam int OP_LOAD = 1;
  localparam int OP_STORE = 2;
  localparam int OP_SOLVE = 3;

  localparam int FIELD_X = 0;
  localparam int FIELD_R = 1;
  localparam int FIELD_P = 2;
  localparam int FIELD_Q = 3;
  localparam int FIELD_T = 4;

  localparam int BIT_BUSY = 0;
  localparam int BIT_DRAIN = 1;
  localparam int BIT_TAG_ERROR = 13;
  localparam int BIT_REFUSED = 14;
  localparam int BIT_CORE_RESET = 15;
  localparam logic [31:0] CORE_STICKY_MASK = 32'h0000_3f00;

  // what the bench expects of the core at the ports
  typedef enum int {
    PHASE_OFF,
    PHASE_RESET,
    PHASE_RELEASE,
    PHASE_DRAIN,
    PHASE_COMMAND,
    PHASE_IDLE,
    PHASE_LOAD,
    PHASE_STORE,
    PHASE_SOLVE
  } phase_t;

  int inner_offset[8] = '{0, 7, 14, 18, 25, 32, 36, 43};
  int outer_offset[8] = '{0, 7, 14, 19, 25, 32, 38, 45};
  int extent[4] = '{8, 8, 8, 4};

  // run state shared by the agents
  longint cycle = 0;
  phase_t phase = PHASE_OFF;
  longint halo_hop_words = 0;
  int error_count = 0;
  // one random stream for each process, so a seed gives the same run in any simulator
  localparam int RANDOM_TEST = 0;
  localparam int RANDOM_LINK = 1;
  localparam int RANDOM_HALO = 2;
  localparam int RANDOM_REDUCTION = 3;
  localparam int RANDOM_HOST = 4;
  int unsigned random_state [0:4] = '{1, 2, 3, 4, 5};

  // case data
  string case_name;
  logic [31:0] case_config [0:7];
  logic [103:0] load_x [0:WORDS-1];
  logic [103:0] load_r [0:WORDS-1];
  logic [103:0] load_p [0:WORDS-1];
  logic [103:0] expect_x [0:WORDS-1];
  logic [103:0] expect_r [0:WORDS-1];
  logic [103:0] expect_p [0:WORDS-1];
  logic [103:0] expect_q [0:WORDS-1];
  logic [103:0] expect_t [0:WORDS-1];
  logic [95:0] reduction [0:4*MAX_ITERATIONS-1];
  int case_iterations;

  // off-node requests of a hop pass, in request order
  int request_face [0:1][0:REQUESTS-1];
  int request_word [0:1][0:REQUESTS-1];

  // every request of a hop pass in request order; a key is field (0 p, 1 t) times four plus bank
  int request_total [0:1];
  int request_tile [0:1][0:PASS_REQUESTS-1];
  int request_key [0:1][0:PASS_REQUESTS-1];
  int request_halo [0:1][0:PASS_REQUESTS-1];
  int beat_first_request [0:1][0:OUTER_WORDS];
  int halo_key [0:1][0:REQUESTS-1];

  // handshake cycles of the words of the latest inner and outer pass
  longint link_cycle [0:1][0:OUTER_WORDS-1];
  longint halo_out_cycle [0:1][0:REQUESTS-1];
  longint halo_in_cycle [0:1][0:REQUESTS-1];
  longint served_cycle [0:PASS_REQUESTS-1];

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= 40)
      $display("ERROR cycle %0d: %s", cycle, text);
    if (error_count == 40)
      $display("ERROR further errors are counted, not printed");
  endfunction

  function automatic void seed_random(int seed);
    for (int stream = 0; stream < 5; stream++)
      random_state[stream] = mix(32'(seed) * 32'd8 + 32'(stream) + 32'd1) | 32'd1;
  endfunction

  function automatic int unsigned random_next(int stream = RANDOM_TEST);
    int unsigned state;
    state = random_state[stream];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    random_state[stream] = state;
    return state;
  endfunction

  function automatic int random_range(int low, int high, int stream = RANDOM_TEST);
    if (high <= low)
      return low;
    return low + int'(random_next(stream) % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent, int stream = RANDOM_TEST);
    return (random_next(stream) % 100) < percent;
  endfunction

  function automatic logic [127:0] random_word(int stream = RANDOM_TEST);
    return {random_next(stream), random_next(stream), random_next(stream), random_next(stream)};
  endfunction

  // case files, read through a buffer whose top bit marks a line the file did not fill
  logic [127:0] buffer [0:WORDS-1];

  function automatic bit read_file(string path, int lines);
    for (int i = 0; i < WORDS; i++)
      buffer[i] = {1'b1, 127'b0};
    $readmemh(path, buffer);
    for (int i = 0; i < lines; i++)
      if (buffer[i][127] !== 1'b0) begin
        report_error($sformatf("case file %s is missing or has fewer than %0d lines", path, lines));
        return 0;
      end
    return 1;
  endfunction

  function automatic void read_field(string path, output logic [103:0] field [0:WORDS-1]);
    void'(read_file(path, WORDS));
    for (int i = 0; i < WORDS; i++)
      field[i] = buffer[i][103:0];
  endfunction

  function automatic bit load_case(string name);
    string folder;
    folder = {"tests/cases/", name};
    case_name = name;
    if (!read_file({folder, "/config.hex"}, 8))
      return 0;
    for (int i = 0; i < 8; i++)
      case_config[i] = buffer[i][31:0];
    case_iterations = int'(case_config[4][15:0]);
    if (case_iterations > MAX_ITERATIONS) begin
      report_error($sformatf("case %s has %0d iterations, more than the bench holds", name, case_iterations));
      return 0;
    end
    void'(read_file({folder, "/reduction.hex"}, 4 * case_iterations));
    for (int i = 0; i < 4 * MAX_ITERATIONS; i++)
      reduction[i] = buffer[i][95:0];
    read_field({folder, "/x.hex"}, load_x);
    read_field({folder, "/r.hex"}, load_r);
    read_field({folder, "/p.hex"}, load_p);
    read_field({folder, "/expect_x.hex"}, expect_x);
    read_field({folder, "/expect_r.hex"}, expect_r);
    read_field({folder, "/expect_p.hex"}, expect_p);
    read_field({folder, "/expect_q.hex"}, expect_q);
    read_field({folder, "/expect_t.hex"}, expect_t);
    build_requests();
    return 1;
  endfunction

  function automatic logic [31:0] case_seed();
    return case_config[0];
  endfunction

  function automatic int case_link_mode();
    return int'(case_config[1]);
  endfunction

  function automatic logic [31:0] case_mass();
    return case_config[2];
  endfunction

  function automatic logic [31:0] case_dot_point();
    return case_config[3];
  endfunction

  function automatic int case_halo_latency();
    return int'(case_config[5]);
  endfunction

  // the config word holds bits 13 to 8 in place
  function automatic logic [31:0] case_status_flags();
    return case_config[6] & CORE_STICKY_MASK;
  endfunction

  function automatic logic [103:0] loaded_word(int field, int word);
    case (field)
      FIELD_X: return load_x[word];
      FIELD_R: return load_r[word];
      default: return load_p[word];
    endcase
  endfunction

  function automatic logic [103:0] expected_word(int field, int word);
    case (field)
      FIELD_X: return expect_x[word];
      FIELD_R: return expect_r[word];
      FIELD_P: return expect_p[word];
      FIELD_Q: return expect_q[word];
      default: return expect_t[word];
    endcase
  endfunction

  function automatic string field_name(int field);
    case (field)
      FIELD_X: return "x";
      FIELD_R: return "r";
      FIELD_P: return "p";
      FIELD_Q: return "q";
      FIELD_T: return "t";
      default: return "?";
    endcase
  endfunction

  // lattice
  function automatic int site_of_word(int word, int parity);
    int x;
    int y;
    int z;
    int t;
    y = (word >> 2) & 7;
    z = (word >> 5) & 7;
    t = (word >> 8) & 3;
    x = 2 * (word & 3) + ((parity + y + z + t) & 1);
    return x + 8 * y + 64 * z + 512 * t;
  endfunction

  function automatic int shifted_site(int site, int mu, int step, output bit outside);
    int coordinate[4];
    coordinate[0] = site & 7;
    coordinate[1] = (site >> 3) & 7;
    coordinate[2] = (site >> 6) & 7;
    coordinate[3] = (site >> 9) & 3;
    coordinate[mu] += step;
    outside = coordinate[mu] < 0 || coordinate[mu] >= extent[mu];
    coordinate[mu] = (coordinate[mu] + extent[mu]) % extent[mu];
    return coordinate[0] + 8 * coordinate[1] + 64 * coordinate[2] + 512 * coordinate[3];
  endfunction

  // link hash
  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] v;
    v = value;
    v = v ^ (v >> 16);
    v = v * 32'h7feb352d;
    v = v ^ (v >> 15);
    v = v * 32'h846ca68b;
    v = v ^ (v >> 16);
    return v;
  endfunction

  function automatic logic [15:0] link_entry(int site, int mu, int long_link, int row, int column, int part);
    logic [31:0] key;
    logic [31:0] hash;
    key = case_seed();
    key = key * 32'd2048 + 32'(site);
    key = key * 32'd4 + 32'(mu);
    key = key * 32'd2 + 32'(long_link);
    key = key * 32'd9 + 32'(3 * row + column);
    key = key * 32'd2 + 32'(part);
    hash = mix(key);
    if (case_link_mode() == 1 && hash[18:16] == 3'd0)
      return 16'h8000;
    return hash[15:0];
  endfunction

  // slot of one tile in link word 'beat' of a pass (0 inner, 1 outer)
  function automatic logic [95:0] link_slot(int pass, int beat, int tile, output bit idle);
    logic [95:0] slot;
    int offset;
    int length;
    int q;
    int n;
    int hop;
    int column;
    int site;
    int mu;
    int distance;
    int source;
    bit outside;
    offset = pass != 0 ? outer_offset[tile] : inner_offset[tile];
    length = pass != 0 ? 51 : 48;
    q = beat - offset;
    idle = 1;
    slot = '0;
    if (q < 0)
      return slot;
    n = q / length;
    hop = (q % length) / 3;
    column = q % 3;
    if (n >= 128 || (pass == 1 && hop == 16))
      return slot;
    idle = 0;
    site = site_of_word(8 * n + tile, pass != 0 ? 0 : 1);
    mu = (hop >> 1) % 4;
    distance = hop < 8 ? 1 : 3;
    if (hop % 2 == 0) begin
      for (int i = 0; i < 3; i++) begin
        slot[32 * i +: 16] = link_entry(site, mu, int'(hop >= 8), i, column, 0);
        slot[32 * i + 16 +: 16] = link_entry(site, mu, int'(hop >= 8), i, column, 1);
      end
    end else begin
      source = shifted_site(site, mu, -distance, outside);
      for (int i = 0; i < 3; i++) begin
        slot[32 * i +: 16] = link_entry(source, mu, int'(hop >= 8), column, i, 0);
        slot[32 * i + 16 +: 16] = link_entry(source, mu, int'(hop >= 8), column, i, 1);
      end
    end
    return slot;
  endfunction

  // idle slots carry random bits, which the cluster must ignore
  function automatic logic [767:0] link_word(int pass, int beat);
    logic [767:0] word;
    bit idle;
    for (int tile = 0; tile < 8; tile++) begin
      word[96 * tile +: 96] = link_slot(pass, beat, tile, idle);
      if (idle)
        word[96 * tile +: 96] = random_word(RANDOM_LINK)[95:0];
    end
    return word;
  endfunction

  function automatic int bank_of_site(int site);
    return (((site & 7) >> 1) + ((site >> 3) & 7) + ((site >> 6) & 7) + ((site >> 9) & 3)) % 4;
  endfunction

  // request order: by the beat of the hop start, then by tile
  function automatic void build_requests();
    int count;
    int total;
    int length;
    int offset;
    int q;
    int hop;
    int site;
    int neighbor;
    int mu;
    int distance;
    int field;
    bit outside;
    for (int pass = 0; pass < 2; pass++) begin
      count = 0;
      total = 0;
      length = pass != 0 ? 51 : 48;
      field = pass != 0 ? 1 : 0;
      for (int beat = 0; beat < (pass != 0 ? OUTER_WORDS : INNER_WORDS); beat++) begin
        beat_first_request[pass][beat] = total;
        for (int tile = 0; tile < 8; tile++) begin
          offset = pass != 0 ? outer_offset[tile] : inner_offset[tile];
          q = beat - offset;
          if (q < 0 || q / length >= 128 || q % 3 != 0)
            continue;
          hop = (q % length) / 3;
          site = site_of_word(8 * (q / length) + tile, pass != 0 ? 0 : 1);
          request_tile[pass][total] = tile;
          request_halo[pass][total] = -1;

          // the mass hop reads the site's own p word
          if (hop == 16) begin
            request_key[pass][total] = bank_of_site(site);
            total++;
            continue;
          end

          mu = (hop >> 1) % 4;
          distance = hop < 8 ? 1 : 3;
          neighbor = shifted_site(site, mu, hop % 2 == 0 ? distance : -distance, outside);
          request_key[pass][total] = 4 * field + bank_of_site(neighbor);
          if (outside) begin
            request_halo[pass][total] = count;
            if (count < REQUESTS) begin
              request_face[pass][count] = 2 * mu + hop % 2;
              request_word[pass][count] = neighbor >> 1;
              halo_key[pass][count] = 4 * field + bank_of_site(neighbor);
            end
            count++;
          end
          total++;
        end
      end
      beat_first_request[pass][pass != 0 ? OUTER_WORDS : INNER_WORDS] = total;
      request_total[pass] = total;
      if (count != REQUESTS)
        report_error($sformatf("bench request table of pass %0d has %0d requests", pass, count));
    end
  endfunction

  // With link_valid held high the cluster takes link word b + 3 two cycles after beat b advances, since
  // the skid buffer and the slot registers hold three words.
  function automatic longint advance_cycle(int pass, int beat);
    if (pass == 0 && beat + 3 >= INNER_WORDS)
      return link_cycle[1][beat + 3 - INNER_WORDS] - 2;
    return link_cycle[pass][beat + 3] - 2;
  endfunction

  // The feeder rule replayed on the port events of one hop pass. With halo_out_ready held high a word
  // read in cycle c is offered in c + 2.
  function automatic int replay_feeder(int pass, int beats, string name);
    int errors;
    int beat;
    int head;
    int reads;
    int used;
    int taken;
    int looked;
    int served;
    int places [0:7];
    logic [7:0] tiles;
    logic [7:0] passed;
    logic [7:0] banks;
    longint cycle_now;
    longint advance_at;
    bit ready;
    bit reading;
    bit allowed;

    errors = 0;
    for (int i = 0; i < request_total[pass]; i++)
      served_cycle[i] = -1;
    for (int k = 0; k < 8; k++)
      places[k] = 0;
    beat = 0;
    head = 0;
    used = 0;

    // the start of a pass is left free, so the gather starts three cycles before the first advance
    cycle_now = advance_cycle(pass, 0) - 3;
    reads = 0;
    while (reads < REQUESTS && halo_out_cycle[pass][reads] - 2 < cycle_now)
      reads++;

    while (beat < beats) begin
      advance_at = advance_cycle(pass, beat);
      if (advance_at < cycle_now) begin
        report_error($sformatf("link_ready: %s link word %0d taken out of order", name, beat + 3));
        return errors + 1;
      end

      // array advance
      ready = link_cycle[pass][beat] < cycle_now;
      for (int i = beat_first_request[pass][beat]; i < beat_first_request[pass][beat + 1]; i++)
        if (served_cycle[i] < 0 || served_cycle[i] > cycle_now - 3)
          ready = 0;
      if (advance_at == cycle_now) begin
        if (!ready) begin
          errors++;
          report_error($sformatf("link_ready: %s beat %0d advanced in cycle %0d before its hop words could be there",
                                 name, beat, cycle_now));
        end
        for (int i = beat_first_request[pass][beat]; i < beat_first_request[pass][beat + 1]; i++)
          places[request_tile[pass][i]]--;
        beat++;
      end else if (ready) begin
        errors++;
        report_error($sformatf("link_ready: %s beat %0d stalled in cycle %0d with its link and hop words there",
                               name, beat, cycle_now));
      end

      // Reads for halo_out come first, while fewer than HALO_DEPTH of its words are untaken. They may start
      // late in a pass, so a read is required where allowed only from request 64 on.
      reading = reads < REQUESTS && halo_out_cycle[pass][reads] - 2 == cycle_now;
      allowed = reads < REQUESTS && reads - used < HALO_DEPTH;
      if (reading && !allowed) begin
        errors++;
        report_error($sformatf("halo_out_valid: %s request %0d read in cycle %0d, %0d words untaken by the gather",
                               name, reads, cycle_now, reads - used));
      end else if (!reading && allowed && reads >= 64) begin
        errors++;
        report_error($sformatf("halo_out_valid: %s request %0d not read in cycle %0d, %0d words untaken by the gather",
                               name, reads, cycle_now, reads - used));
      end
      banks = '0;
      if (reading) begin
        banks[halo_key[pass][reads]] = 1'b1;
        reads++;
      end

      // gather over the first eight pending requests
      while (head < request_total[pass] && served_cycle[head] >= 0)
        head++;
      tiles = '0;
      passed = '0;
      taken = 0;
      looked = 0;
      served = 0;
      for (int i = head; i < request_total[pass] && served < 4; i++) begin
        int tile;
        int halo_index;
        if (served_cycle[i] >= 0)
          continue;
        looked++;
        if (looked > 8)
          break;
        tile = request_tile[pass][i];
        halo_index = request_halo[pass][i];
        if (tiles[tile] || passed[tile] || places[tile] >= 2)
          break;
        if (halo_index >= 0) begin
          if (taken == 2 || halo_in_cycle[pass][halo_index] + 1 > cycle_now)
            break;
          taken++;
        end else if (banks[request_key[pass][i]]) begin
          passed[tile] = 1'b1;
          continue;
        end else
          banks[request_key[pass][i]] = 1'b1;
        tiles[tile] = 1'b1;
        places[tile]++;
        served_cycle[i] = cycle_now;
        served++;
      end
      used += taken;

      if (errors >= 8)
        return errors;
      cycle_now++;
    end
    return errors;
  endfunction

  function automatic logic [127:0] hop_tag(int face, int index);
    logic [127:0] tag;
    tag = '0;
    tag[126:124] = 3'(face);
    tag[123:104] = 20'(index);
    return tag;
  endfunction

  function automatic logic [127:0] field_tag(int word);
    logic [127:0] tag;
    tag = '0;
    tag[127] = 1'b1;
    tag[123:104] = 20'(word);
    return tag;
  endfunction

endpackage
