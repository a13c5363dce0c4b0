package esu_ref_pkg;

  localparam int HEADS = 4;
  localparam int FEATURES = 4;
  localparam int WINDOW_NODES = 2048;
  localparam int MAX_SOURCES = 256;
  localparam int WEIGHT_ENTRIES = 200;
  localparam int FIXED_LIMIT = 524287;

  typedef logic [191:0] node_word_t;
  typedef logic [95:0] edge_beat_t;
  typedef logic [143:0] result_t;
  typedef logic [15:0] source_list_t [MAX_SOURCES];

  // bf16 to q11.8
  function automatic int term_to_fixed(logic [15:0] term);
    int exponent;
    int mantissa;
    int magnitude;

    exponent = int'(term[14:7]);
    mantissa = 128 + int'(term[6:0]);
    if (exponent == 0)
      magnitude = 0;
    else if (exponent == 255)
      magnitude = (term[6:0] == 0) ? FIXED_LIMIT : 0;
    else if (exponent <= 118)
      magnitude = 0;
    else if (exponent <= 125)
      magnitude = mantissa >> (126 - exponent);
    else if (exponent <= 137)
      magnitude = mantissa << (exponent - 126);
    else
      magnitude = FIXED_LIMIT;

    if (magnitude > FIXED_LIMIT)
      magnitude = FIXED_LIMIT;
    return term[15] ? -magnitude : magnitude;
  endfunction

  // leaky relu with slope 51/256
  function automatic int score(int source_fixed, int destination_fixed);
    int sum;

    sum = source_fixed + destination_fixed;
    if (sum >= 0)
      return sum;
    return (sum * 51) >>> 8;
  endfunction

  function automatic int weight_table(int distance);
    return int'($floor(255.0 * $exp(-real'(distance) / 32.0) + 0.5));
  endfunction

  // a score above the maximum only follows a reload between the passes
  function automatic int weight(int score_value, int maximum);
    int difference;
    int distance;

    difference = score_value - maximum;
    if (difference > 0)
      return 255;
    distance = (-difference) >> 3;
    if (distance >= WEIGHT_ENTRIES)
      return 0;
    return weight_table(distance);
  endfunction

  // round half away from zero, saturate to int8
  function automatic logic [7:0] normalize(int accumulator, int weight_sum, logic [15:0] scale);
    longint magnitude;
    longint denominator;

    if (weight_sum == 0)
      return 8'h00;
    magnitude = (accumulator < 0) ? -longint'(accumulator) : longint'(accumulator);
    denominator = longint'(weight_sum) * 256;
    magnitude = (2 * magnitude * longint'(scale) + denominator) / (2 * denominator);
    if (accumulator < 0)
      return (magnitude >= 128) ? 8'h80 : 8'(-magnitude);
    return (magnitude >= 127) ? 8'h7f : 8'(magnitude);
  endfunction

  function automatic logic [15:0] local_index(logic [15:0] id, logic [15:0] window_base);
    return id - window_base;
  endfunction

  function automatic bit in_window(logic [15:0] id, logic [15:0] window_base);
    return local_index(id, window_base) < 16'(WINDOW_NODES);
  endfunction

  function automatic int feature(node_word_t word, int head, int index);
    return int'($signed(word[8 * (FEATURES * head + index) +: 8]));
  endfunction

  function automatic logic [15:0] source_term(node_word_t word, int head);
    return word[128 + 16 * head +: 16];
  endfunction

  // sources holds the ids received so far, and slots past the degree, past
  // 256 or out of the window take no part
  function automatic result_t destination(const ref node_word_t memory [WINDOW_NODES],
                                          input logic [15:0] window_base,
                                          input logic [15:0] scale,
                                          input edge_beat_t header,
                                          input source_list_t sources,
                                          input int received);
    result_t result;
    int degree;
    int used;
    int count;
    int node [MAX_SOURCES];
    int destination_fixed [HEADS];
    int maximum [HEADS];
    int accumulator [HEADS][FEATURES];
    int weight_sum [HEADS];

    degree = int'(header[94:86]);
    used = degree;
    if (used > MAX_SOURCES)
      used = MAX_SOURCES;
    if (used > received)
      used = received;

    count = 0;
    for (int i = 0; i < used; i++)
      if (in_window(sources[i], window_base))
        begin
          node[count] = int'(local_index(sources[i], window_base));
          count++;
        end

    result = '0;
    result[143:128] = header[79:64];
    if (count == 0)
      return result;

    // pass one
    for (int h = 0; h < HEADS; h++)
      begin
        destination_fixed[h] = term_to_fixed(header[16 * h +: 16]);
        maximum[h] = score(term_to_fixed(source_term(memory[node[0]], h)), destination_fixed[h]);
        for (int i = 1; i < count; i++)
          begin
            int score_value;
            score_value = score(term_to_fixed(source_term(memory[node[i]], h)), destination_fixed[h]);
            if (score_value > maximum[h])
              maximum[h] = score_value;
          end
      end

    // pass two
    for (int h = 0; h < HEADS; h++)
      begin
        weight_sum[h] = 0;
        for (int f = 0; f < FEATURES; f++)
          accumulator[h][f] = 0;
      end
    for (int i = 0; i < count; i++)
      for (int h = 0; h < HEADS; h++)
        begin
          int w;
          w = weight(score(term_to_fixed(source_term(memory[node[i]], h)), destination_fixed[h]), maximum[h]);
          weight_sum[h] += w;
          for (int f = 0; f < FEATURES; f++)
            accumulator[h][f] += w * feature(memory[node[i]], h, f);
        end

    // normalization
    for (int h = 0; h < HEADS; h++)
      for (int f = 0; f < FEATURES; f++)
        result[8 * (FEATURES * h + f) +: 8] = normalize(accumulator[h][f], weight_sum[h], scale);
    return result;
  endfunction

endpackage
