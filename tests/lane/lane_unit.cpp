// Lane unit harness: drives lane_quad from a vector file and compares every cycle

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

#include "Vlane_quad.h"
#include "verilated.h"

namespace {

const int kLanes = 4;
const int kOutputs = 11;
const char* kNames[kOutputs] = {"hist_out", "cor_data", "cor_valid", "stat_skip", "stat_hold", "stat_sat",
                                "est_valid", "est_eg_sum", "est_eg_last", "est_q_sum", "est_q_last"};

uint64_t parse_hex(const std::string& text) { return std::strtoull(text.c_str(), nullptr, 16); }

void read_outputs(const Vlane_quad* top, int lane, uint64_t* got) {
  got[0] = top->hist_out[lane];
  got[1] = top->cor_data[lane];
  got[2] = top->cor_valid[lane];
  got[3] = top->stat_skip[lane];
  got[4] = top->stat_hold[lane];
  got[5] = top->stat_sat[lane];
  got[6] = top->est_valid[lane];
  got[7] = top->est_eg_sum[lane];
  got[8] = top->est_eg_last[lane];
  got[9] = top->est_q_sum[lane];
  got[10] = top->est_q_last[lane];
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  if (argc < 2) {
    std::fprintf(stderr, "usage: %s VECTORS\n", argv[0]);
    return 2;
  }
  std::ifstream vectors(argv[1]);
  if (!vectors) {
    std::fprintf(stderr, "FAIL cannot read %s\n", argv[1]);
    return 2;
  }

  Vlane_quad* top = new Vlane_quad;
  top->ck_adc = 0;
  top->eval();

  std::string line;
  long cycle = 0;
  long compared = 0;
  long errors = 0;
  long valid_outputs = 0;
  long valid_pairs = 0;
  while (std::getline(vectors, line)) {
    if (line.empty() || line[0] == '#') {
      continue;
    }
    std::istringstream fields(line);
    std::vector<std::string> words;
    std::string word;
    while (fields >> word) {
      words.push_back(word);
    }
    const size_t inputs = 17;
    if (words.size() != inputs + kLanes * (kOutputs + 1)) {
      std::fprintf(stderr, "FAIL line %ld has %zu fields\n", cycle, words.size());
      return 2;
    }

    // apply the cycle's inputs
    size_t w = 0;
    top->rst_n = parse_hex(words[w++]);
    top->div_phase = parse_hex(words[w++]);
    top->frame_data = parse_hex(words[w++]);
    top->frame_valid = parse_hex(words[w++]);
    for (int lane = 0; lane < kLanes; lane++) {
      top->ref_data[lane] = parse_hex(words[w++]);
    }
    top->ref_valid = parse_hex(words[w++]);
    top->coef_data = parse_hex(words[w++]);
    top->coef_addr = parse_hex(words[w++]);
    top->coef_wr = parse_hex(words[w++]);
    top->coef_apply = parse_hex(words[w++]);
    top->dly_value = parse_hex(words[w++]);
    top->dly_drift = parse_hex(words[w++]);
    top->dly_abs = parse_hex(words[w++]);
    top->dly_load = parse_hex(words[w++]);
    top->eval();

    // compare the register outputs of this cycle; the mask word says which to check
    for (int lane = 0; lane < kLanes; lane++) {
      uint64_t got[kOutputs];
      read_outputs(top, lane, got);
      uint64_t mask = parse_hex(words[w++]);
      if (got[2]) {
        valid_outputs++;
      }
      if (got[6]) {
        valid_pairs++;
      }
      for (int i = 0; i < kOutputs; i++) {
        uint64_t want = parse_hex(words[w++]);
        if (!((mask >> i) & 1)) {
          continue;
        }
        compared++;
        if (got[i] != want) {
          errors++;
          if (errors <= 20) {
            std::printf("MISMATCH cycle %ld lane %d %s got %llx want %llx\n", cycle, lane, kNames[i],
                        (unsigned long long)got[i], (unsigned long long)want);
          }
        }
      }
    }

    // closing edge
    top->ck_adc = 1;
    top->eval();
    top->ck_adc = 0;
    top->eval();
    cycle++;
    if (cycle % 1000 == 0) {
      std::printf("cycle %ld, %ld values compared, %ld mismatches\n", cycle, compared, errors);
    }
  }

  std::printf("%ld cycles, %ld values compared, %ld valid lane outputs, %ld estimator pairs, %ld mismatches\n",
              cycle, compared, valid_outputs, valid_pairs, errors);
  delete top;
  if (cycle == 0 || compared == 0) {
    std::printf("FAIL nothing was compared\n");
    return 1;
  }
  if (errors) {
    std::printf("FAIL\n");
    return 1;
  }
  std::printf("PASS\n");
  return 0;
}
