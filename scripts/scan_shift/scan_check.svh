// Shift record and length search, shared by the tile and top benches

localparam int MAX_CHAINS = 8;

int chain_count;
int chain_index [MAX_CHAINS];
int file_length [MAX_CHAINS];
int file_inverted [MAX_CHAINS];
int failures = 0;

// Bit k goes in ahead of rising edge k, and scan_out is sampled just before that edge
bit pattern [MAX_CHAINS][$];
bit observed [MAX_CHAINS][$];

// Chains as the chain file gives them, one +chainN=INDEX:LENGTH:INVERTED each
task automatic read_chains();
  string text;
  int index;
  int length;
  int inverted;

  chain_count = 0;
  for (int k = 0; k < MAX_CHAINS; k++) begin
    if (!$value$plusargs($sformatf("chain%0d=%%s", k), text)) break;
    if ($sscanf(text, "%d:%d:%d", index, length, inverted) != 3 || length < 1) begin
      $fatal(1, "unreadable chain argument '%s'", text);
    end
    chain_index[k] = index;
    file_length[k] = length;
    file_inverted[k] = inverted;
    chain_count++;
  end
  if (chain_count == 0) $fatal(1, "no +chainN= arguments given");
endtask

function automatic int longest_chain();
  int longest = 0;
  for (int k = 0; k < chain_count; k++) longest = (file_length[k] > longest) ? file_length[k] : longest;
  return longest;
endfunction

// The one delay and polarity at which the output repeats the input, or -1.
// A delay counts only with at least 64 bits compared.
task automatic measure(input int k, output int delay, output int polarity, output int fits);
  int cycles = observed[k].size();

  delay = -1;
  polarity = 0;
  fits = 0;
  for (int d = 1; d <= cycles - 64; d++) begin
    for (int p = 0; p < 2; p++) begin
      bit same = 1;
      for (int j = d; j < cycles && same; j++) begin
        same = (observed[k][j] == (pattern[k][j - d] ^ p[0]));
      end
      if (same) begin
        fits++;
        delay = d;
        polarity = p;
      end
    end
  end
endtask

// Judge chain k against its file entry; label names the path through the design
task automatic judge(input int k, input string label);
  int delay;
  int polarity;
  int fits;
  int compared;
  int misses = 0;
  int first_miss = -1;
  int cycles = observed[k].size();
  string sense;

  for (int j = file_length[k]; j < cycles; j++) begin
    if (observed[k][j] != (pattern[k][j - file_length[k]] ^ file_inverted[k][0])) begin
      misses++;
      if (first_miss < 0) first_miss = j;
    end
  end
  compared = cycles - file_length[k];
  measure(k, delay, polarity, fits);

  sense = file_inverted[k] ? "inverted" : "not inverted";
  if (misses == 0 && fits == 1 && delay == file_length[k] && polarity == file_inverted[k]) begin
    $display("chain %0d %s: length %0d confirmed, %s, %0d bits compared, pass",
             chain_index[k], label, delay, sense, compared);
  end else begin
    failures++;
    $display("chain %0d %s: FAIL, chain file gives length %0d %s, %0d of %0d bits miss (first at cycle %0d)",
             chain_index[k], label, file_length[k], sense, misses, compared, first_miss);
    if (fits == 1) begin
      sense = polarity ? "inverted" : "not inverted";
      $display("chain %0d %s: the simulation shifts through %0d flops, %s",
               chain_index[k], label, delay, sense);
    end else if (fits == 0) begin
      $display("chain %0d %s: the output repeats the input at no delay, so the chain is broken",
               chain_index[k], label);
    end else begin
      $display("chain %0d %s: the output repeats the input at %0d delays, so the pattern cannot tell them apart",
               chain_index[k], label, fits);
    end
  end
endtask
