// Readout rate testbench
//
// Measures the cancel-phase rate of leda_sic at every legal code-block size
// K, for rv 0 to 3 and Ncb = Kpi and 3 Kpi. Each allocation is 2,048 REs on
// carrier 0 with its reset defaults (QPSK near): the grid and channel packets
// are sent first, then the dec packet, with llr_ready held high. The next
// allocation starts only after the previous llr_last beat. The bench prints
// one CSV row per allocation with the cycles of its first and last LLR beat
// transfers. scripts/readout_rate.py (make readout-rate) builds it with
// Verilator at LANES = 2 and 3 and reads its output.
//
// Options: --kmax K leaves out every code-block size above K, and --short K
// gives the allocations of size K 2,040 REs instead of 2,048. Both exist to
// see the script fail.

#include "Vleda_sic.h"
#include "verilated.h"

#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <vector>

static const int RES = 2048;
static const int SHORT_RES = 2040;
static const uint64_t ALLOCATION_TIMEOUT = 200000;
static const int ACK_TIMEOUT = 10000;

static std::unique_ptr<Vleda_sic> top;
static uint64_t cycle = 0;
static int cfg_phase = 0;

// Transfers seen at the last rising edge of clk
static bool grid_transfer;
static bool chan_transfer;
static bool dec_transfer;
static bool llr_transfer;
static bool llr_final;

static void fill_wide(VlWide<4>& word, uint32_t seed) {
  for (int i = 0; i < 4; i++) {
    word[i] = seed * 2654435761u + i * 40503u;
  }
}

// Take the transfers, then raise clk
static void rise() {
  grid_transfer = top->grid_valid && top->grid_ready;
  chan_transfer = top->chan_valid && top->chan_ready;
  dec_transfer = top->dec_valid && top->dec_ready;
  llr_transfer = top->llr_valid && top->llr_ready;
  llr_final = llr_transfer && top->llr_last;
  top->clk = 1;
  top->eval();
  cycle++;
}

// Lower clk; cfg_clk toggles every fifth fall, a tenth of the clk rate
static void fall() {
  top->clk = 0;
  top->eval();
  if (++cfg_phase == 5) {
    cfg_phase = 0;
    top->cfg_clk = !top->cfg_clk;
    top->eval();
  }
}

static void idle(int cycles) {
  for (int i = 0; i < cycles; i++) {
    rise();
    top->eval();
    fall();
  }
}

static void fail(const char* message) {
  fprintf(stderr, "%s\n", message);
  exit(2);
}

// Run one four-phase access; return the read data
static uint32_t reg_access(bool write, uint8_t address, uint32_t data) {
  top->reg_write = write;
  top->reg_addr = address;
  if (write) top->reg_wdata = data;
  top->reg_req = 1;
  int waited = 0;
  while (!top->reg_ack) {
    idle(1);
    if (++waited > ACK_TIMEOUT) fail("reg_ack did not rise");
  }
  uint32_t value = top->reg_rdata;
  top->reg_req = 0;
  while (top->reg_ack) {
    idle(1);
    if (++waited > 2 * ACK_TIMEOUT) fail("reg_ack did not fall");
  }
  idle(20);
  return value;
}

struct Result {
  uint64_t first = 0;
  uint64_t last = 0;
  uint64_t dec_final = 0;
  int beats = 0;
};

static Result run_allocation(int k, int f1, int f2, int rv, int ncb, int res, uint32_t cinit, uint32_t seed) {
  Result result;
  int grid_beats = (res + 1) / 2;
  int dec_beats = 2 + (k + 63) / 64;
  int grid_sent = 0;
  int chan_sent = 0;
  int dec_sent = 0;
  bool dec_open = false;
  bool done = false;

  // Present the current beat of each stream
  auto drive = [&]() {
    if (grid_sent < grid_beats) {
      top->grid_valid = 1;
      top->grid_last = (grid_sent == grid_beats - 1);
      fill_wide(top->grid_data, seed + grid_sent);
    } else {
      top->grid_valid = 0;
      top->grid_last = 0;
    }
    if (chan_sent < grid_beats) {
      top->chan_valid = 1;
      top->chan_last = (chan_sent == grid_beats - 1);
      fill_wide(top->chan_data, seed * 7 + chan_sent + 1);
    } else {
      top->chan_valid = 0;
      top->chan_last = 0;
    }
    if (dec_open && dec_sent < dec_beats) {
      uint64_t word;
      if (dec_sent == 0) {
        word = (uint64_t)k | ((uint64_t)f1 << 16) | ((uint64_t)f2 << 32) | ((uint64_t)rv << 48);
      } else if (dec_sent == 1) {
        word = (uint64_t)ncb | ((uint64_t)(res & 0xfff) << 16) | ((uint64_t)cinit << 32);
      } else {
        uint64_t mixed = (uint64_t)(seed + dec_sent) * 0x9E3779B97F4A7C15ull;
        word = mixed ^ (mixed >> 29);
      }
      top->dec_valid = 1;
      top->dec_last = (dec_sent == dec_beats - 1);
      top->dec_data = word;
    } else {
      top->dec_valid = 0;
      top->dec_last = 0;
    }
  };

  drive();
  top->llr_ready = 1;
  top->eval();
  uint64_t start = cycle;
  while (!done) {
    rise();

    // Count the transfers of this edge
    if (grid_transfer) grid_sent++;
    if (chan_transfer) chan_sent++;
    if (dec_transfer && ++dec_sent == dec_beats) result.dec_final = cycle;
    if (llr_transfer) {
      if (result.beats == 0) result.first = cycle;
      result.last = cycle;
      result.beats++;
      if (llr_final) done = true;
    }

    // Send the dec packet once the grid and channel packets are in
    if (grid_sent == grid_beats && chan_sent == grid_beats) dec_open = true;
    drive();
    top->eval();
    fall();
    if (cycle - start > ALLOCATION_TIMEOUT) {
      fprintf(stderr, "no llr_last within %llu cycles: K=%d rv=%d Ncb=%d\n",
              (unsigned long long)ALLOCATION_TIMEOUT, k, rv, ncb);
      exit(3);
    }
  }
  return result;
}

// Code-block sizes of TS 36.212, Table 5.1.3-3
static std::vector<int> legal_sizes() {
  std::vector<int> sizes;
  for (int k = 40; k <= 512; k += 8) sizes.push_back(k);
  for (int k = 528; k <= 1024; k += 16) sizes.push_back(k);
  for (int k = 1056; k <= 2048; k += 32) sizes.push_back(k);
  for (int k = 2112; k <= 6144; k += 64) sizes.push_back(k);
  return sizes;
}

int main(int argc, char** argv) {
  int largest = 6144;
  int short_size = 0;
  for (int i = 1; i < argc; i++) {
    if (!strcmp(argv[i], "--kmax") && i + 1 < argc) {
      largest = atoi(argv[++i]);
    } else if (!strcmp(argv[i], "--short") && i + 1 < argc) {
      short_size = atoi(argv[++i]);
    } else if (argv[i][0] != '+') {
      fprintf(stderr, "unknown option %s\n", argv[i]);
      return 1;
    }
  }
  Verilated::commandArgs(argc, argv);
  top = std::make_unique<Vleda_sic>();

  // Hold both resets for 200 cycles
  top->clk = 0;
  top->cfg_clk = 0;
  top->rst_n = 0;
  top->cfg_rst_n = 0;
  top->grid_valid = 0;
  top->chan_valid = 0;
  top->dec_valid = 0;
  top->llr_ready = 1;
  top->reg_req = 0;
  top->scan_en = 0;
  top->scan_in = 0;
  top->eval();
  idle(200);
  top->rst_n = 1;
  top->cfg_rst_n = 1;
  idle(50);

  // Set CONTROL.run
  reg_access(true, 0x00, 1);
  printf("control=%u\n", reg_access(false, 0x00, 0));

  auto wall_start = std::chrono::steady_clock::now();
  int allocations = 0;
  printf("K,R,Kpi,rv,ncb,first,last,span,beats,dec_last_to_first\n");
  for (int k : legal_sizes()) {
    if (k > largest) continue;
    int rows = (k + 4 + 31) / 32;
    int kpi = 32 * rows;
    int res = (k == short_size) ? SHORT_RES : RES;
    for (int ncb : {kpi, 3 * kpi}) {
      for (int rv = 0; rv < 4; rv++) {
        Result result = run_allocation(k, 3 % k, 10 % k, rv, ncb, res, 0x1234567u + k, (uint32_t)(k * 8 + rv + ncb));
        printf("%d,%d,%d,%d,%d,%llu,%llu,%llu,%d,%llu\n", k, rows, kpi, rv, ncb,
               (unsigned long long)result.first, (unsigned long long)result.last,
               (unsigned long long)(result.last - result.first), result.beats,
               (unsigned long long)(result.first - result.dec_final));
        fflush(stdout);
        allocations++;
      }
    }
  }

  // Read ERROR and ALLOC_COUNT
  uint32_t error = reg_access(false, 0x02, 0);
  uint32_t count = reg_access(false, 0x03, 0);
  auto wall_end = std::chrono::steady_clock::now();
  printf("# allocations=%d ALLOC_COUNT=%u ERROR=0x%x cycles=%llu wall_s=%.1f\n", allocations, count, error,
         (unsigned long long)cycle, std::chrono::duration<double>(wall_end - wall_start).count());
  top->final();
  top.reset();
  return 0;
}
