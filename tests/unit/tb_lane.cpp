// Lane pair testbench

#include <cinttypes>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <set>
#include <vector>

#include "Vlane_pair_top.h"
#include "verilated.h"

namespace {

constexpr int kLatency = 17;
constexpr int kPush = 1;
constexpr int kNonseparableFirst = 12;

struct Case {
  unsigned op, mode, opacity, knockout, isolated;
  uint64_t pixel, prev, back, child, expected;
  long line;
};

struct Pending {
  Case item;
  uint64_t due;
};

template <std::size_t N>
void set_bits(VlWide<N>& wide, int offset, int width, uint64_t value) {
  for (int bit = 0; bit < width; ++bit) {
    int position = offset + bit;
    uint32_t mask = 1u << (position % 32);
    if ((value >> bit) & 1) {
      wide[position / 32] |= mask;
    } else {
      wide[position / 32] &= ~mask;
    }
  }
}

template <std::size_t N>
uint64_t get_bits(const VlWide<N>& wide, int offset, int width) {
  uint64_t value = 0;
  for (int bit = 0; bit < width; ++bit) {
    int position = offset + bit;
    value |= static_cast<uint64_t>((wide[position / 32] >> (position % 32)) & 1) << bit;
  }
  return value;
}

void set_field(uint8_t& packed, int lane, int width, unsigned value) {
  unsigned mask = ((1u << width) - 1) << (lane * width);
  packed = (packed & ~mask) | ((value << (lane * width)) & mask);
}

void set_field(uint16_t& packed, int lane, int width, unsigned value) {
  unsigned mask = ((1u << width) - 1) << (lane * width);
  packed = (packed & ~mask) | ((value << (lane * width)) & mask);
}

bool nonseparable(const Case& item) {
  return item.op != kPush && item.mode >= kNonseparableFirst;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 3) {
    std::printf("usage: tb_lane VECTORS SEED\n");
    return 2;
  }

  // Read the model's vectors
  std::deque<Case> queue;
  FILE* file = std::fopen(argv[1], "r");
  if (!file) {
    std::printf("tb_lane: cannot open %s\n", argv[1]);
    return 1;
  }
  Case item{};
  long line = 0;
  while (std::fscanf(file, "%x %x %x %x %x %" SCNx64 " %" SCNx64 " %" SCNx64 " %" SCNx64 " %" SCNx64,
                     &item.op, &item.mode, &item.opacity, &item.knockout, &item.isolated,
                     &item.pixel, &item.prev, &item.back, &item.child, &item.expected) == 10) {
    item.line = ++line;
    queue.push_back(item);
  }
  std::fclose(file);
  if (queue.empty()) {
    std::printf("tb_lane: no cases in %s\n", argv[1]);
    return 1;
  }
  const long total = static_cast<long>(queue.size());
  std::printf("tb_lane: %ld cases read\n", total);

  auto context = std::make_unique<VerilatedContext>();
  Vlane_pair_top top{context.get()};
  std::mt19937_64 random(std::strtoull(argv[2], nullptr, 10));
  auto chance = [&](int percent) { return static_cast<int>(random() % 100) < percent; };

  std::deque<Pending> pending[2];
  Case read_stage[2];
  bool read_valid[2] = {false, false};
  bool last_nonseparable = false;
  long checked = 0;
  long mismatches = 0;
  long timing_errors = 0;
  long resets = 0;
  std::set<unsigned> covered;
  const long reset_at = total / 2;
  long reset_left = 0;

  // Start in reset
  top.rst = 1;
  top.scan_en = 0;
  top.clk = 0;
  top.eval();

  for (uint64_t cycle = 0;; ++cycle) {
    // Check this cycle's outputs
    for (int lane = 0; lane < 2; ++lane) {
      bool valid = (top.wr_valid >> lane) & 1;
      uint64_t data = get_bits(top.wr_data, 64 * lane, 64);
      bool due = !pending[lane].empty() && pending[lane].front().due == cycle;
      if (valid != due) {
        if (++timing_errors <= 10) {
          std::printf("tb_lane: lane %d cycle %" PRIu64 ": wr_valid %d, expected %d\n", lane, cycle,
                      valid, due);
        }
        if (!due) continue;
      }
      if (!due) continue;
      Pending entry = pending[lane].front();
      pending[lane].pop_front();
      ++checked;
      const Case& c = entry.item;
      covered.insert(c.op * 64 + c.mode * 4 + c.knockout * 2 + c.isolated);
      if (data != entry.item.expected) {
        if (++mismatches <= 10) {
          std::printf("tb_lane: lane %d vector line %ld (op %u mode %u knockout %u isolated %u): "
                      "got %016" PRIx64 ", expected %016" PRIx64 "\n",
                      lane, c.line, c.op, c.mode, c.knockout, c.isolated, data, c.expected);
        }
      }
    }

    bool finished = queue.empty() && pending[0].empty() && pending[1].empty() && !read_valid[0] &&
                    !read_valid[1];
    if (finished || cycle > 10ull * total + 1000) break;

    // Reset in mid-traffic, resend lost cases
    top.rst = cycle < 4 || reset_left > 0;
    if (checked >= reset_at && resets == 0) {
      ++resets;
      reset_left = 3;
      top.rst = 1;
      std::printf("tb_lane: reset in mid-traffic at cycle %" PRIu64 "\n", cycle);
      for (int lane = 0; lane < 2; ++lane) {
        while (!pending[lane].empty()) {
          queue.push_front(pending[lane].back().item);
          pending[lane].pop_back();
        }
        read_valid[lane] = false;
      }
    }
    if (reset_left > 0) --reset_left;

    // Present reads or noise
    for (int lane = 0; lane < 2; ++lane) {
      const Case& c = read_stage[lane];
      set_bits(top.rd_prev, 64 * lane, 64, read_valid[lane] ? c.prev : random());
      set_bits(top.rd_back, 64 * lane, 64, read_valid[lane] ? c.back : random());
      set_bits(top.rd_child, 64 * lane, 64, read_valid[lane] ? c.child : random());
    }

    // Issue a beat or a gap
    bool issue = !top.rst && !last_nonseparable && !queue.empty() && !chance(5);
    bool any_nonseparable = false;
    top.dec_valid = 0;
    for (int lane = 0; lane < 2; ++lane) {
      Case c{};
      bool take = issue && !queue.empty() && !chance(5);
      if (take) {
        c = queue.front();
        queue.pop_front();
        any_nonseparable |= nonseparable(c);
        pending[lane].push_back({c, cycle + kLatency});
        top.dec_valid |= 1 << lane;
      } else {
        c.op = random() % 3;
        c.mode = random() % 16;
        c.opacity = random() % 256;
        c.knockout = random() % 2;
        c.isolated = random() % 2;
        c.pixel = random();
      }
      set_field(top.dec_op, lane, 2, c.op);
      set_field(top.dec_mode, lane, 4, c.mode);
      set_field(top.dec_opacity, lane, 8, c.opacity);
      set_field(top.dec_knockout, lane, 1, c.knockout);
      set_field(top.dec_isolated, lane, 1, c.isolated);
      set_bits(top.dec_pixel, 48 * lane, 48, c.pixel);
      read_stage[lane] = c;
      read_valid[lane] = take;
    }
    last_nonseparable = any_nonseparable;

    if (cycle % 50000 == 0 && cycle > 0) {
      std::printf("tb_lane: cycle %" PRIu64 ", %ld cases checked\n", cycle, checked);
    }

    top.clk = 0;
    top.eval();
    top.clk = 1;
    top.eval();
    top.clk = 0;
    top.eval();
  }

  long lost = total - checked;
  std::printf("tb_lane: %ld cases checked, %ld mismatches, %ld timing errors, %ld lost, "
              "%zu of 192 op, mode, knockout and isolated combinations\n",
              checked, mismatches, timing_errors, lost, covered.size());
  bool pass = mismatches == 0 && timing_errors == 0 && lost == 0 && resets == 1;
  std::printf("%d passed, %d failed\n", pass ? 1 : 0, pass ? 0 : 1);
  return pass ? 0 : 1;
}
