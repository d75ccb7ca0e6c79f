// Coder bench: drives ht_coder with a vector file and checks every chunk byte, length and distortion.
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <tuple>
#include <vector>

#include "Vht_coder.h"
#include "verilated.h"

namespace {

struct Lane {
  uint32_t length[3] = {0, 0, 0};
  uint64_t distortion[3] = {0, 0, 0};
  std::vector<uint8_t> stream[6];
};

struct Block {
  unsigned index = 0, window = 0, subband = 0, weight = 0, plane[2] = {0, 0};
  std::vector<uint64_t> quads;
  Lane lane[2];
};

struct Case {
  std::string name;
  double gap = 0, ready = 1, result_ready = 1;
  uint64_t limit = 0;
  std::vector<Block> blocks;
};

std::vector<uint8_t> hex_bytes(const std::string &text) {
  std::vector<uint8_t> out;
  for (size_t i = 0; i + 1 < text.size(); i += 2) {
    out.push_back(static_cast<uint8_t>(std::stoul(text.substr(i, 2), nullptr, 16)));
  }
  return out;
}

Case read_case(const char *path) {
  std::ifstream in(path);
  Case c;
  std::string word;
  Block *block = nullptr;
  int lane = 0;
  size_t count = 0;
  while (in >> word) {
    if (word == "case") {
      in >> c.name >> c.gap >> c.ready >> c.result_ready >> count >> c.limit;
      c.blocks.reserve(count);
    } else if (word == "block") {
      c.blocks.emplace_back();
      block = &c.blocks.back();
      in >> block->index >> block->window >> block->subband >> block->weight >> block->plane[0] >> block->plane[1];
    } else if (word == "quads") {
      for (int t = 0; t < 256; t++) {
        std::string q;
        in >> q;
        block->quads.push_back(std::stoull(q, nullptr, 16));
      }
    } else if (word == "lane") {
      in >> lane;
    } else if (word == "length") {
      for (auto &v : block->lane[lane].length) in >> v;
    } else if (word == "distortion") {
      for (auto &v : block->lane[lane].distortion) {
        std::string h;
        in >> h;
        v = std::stoull(h, nullptr, 16);
      }
    } else if (word == "stream") {
      int number = 0;
      size_t size = 0;
      in >> number >> size;
      std::string h;
      if (size) in >> h;
      block->lane[lane].stream[number] = hex_bytes(h);
    }
  }
  return c;
}

uint64_t wide_bits(const uint32_t *words, int low, int width) {
  uint64_t value = 0;
  for (int i = 0; i < width; i++) {
    int bit = low + i;
    value |= static_cast<uint64_t>((words[bit / 32] >> (bit % 32)) & 1u) << i;
  }
  return value;
}

}  // namespace

int main(int argc, char **argv) {
  if (argc < 2) {
    std::fprintf(stderr, "usage: %s CASE_FILE [SEED]\n", argv[0]);
    return 2;
  }
  Case c = read_case(argv[1]);
  if (c.blocks.empty()) {
    std::printf("%s: no blocks read\n", argv[1]);
    return 1;
  }
  unsigned seed = argc > 2 ? static_cast<unsigned>(std::atoi(argv[2])) : 1;
  std::mt19937 rng(seed);
  std::uniform_real_distribution<double> uniform(0.0, 1.0);

  auto context = std::make_unique<VerilatedContext>();
  auto dut = std::make_unique<Vht_coder>(context.get());

  using Key = std::tuple<unsigned, unsigned, unsigned, unsigned>;
  std::map<Key, std::vector<uint8_t>> got;
  std::map<Key, int> lasts;
  std::map<std::pair<unsigned, unsigned>, size_t> block_of;
  for (size_t b = 0; b < c.blocks.size(); b++) {
    block_of[{c.blocks[b].index, c.blocks[b].window}] = b;
  }

  int errors = 0;
  auto fail = [&](const std::string &text) {
    if (errors < 40) std::printf("%s: %s\n", c.name.c_str(), text.c_str());
    errors++;
  };

  dut->rst_n = 0;
  dut->clk = 0;
  dut->eval();
  for (int i = 0; i < 4; i++) {
    dut->clk = !dut->clk;
    dut->eval();
  }
  dut->rst_n = 1;

  size_t next_block = 0, results = 0;
  int quad = -1;  // -1: no block being fed
  size_t feeding = 0;
  uint64_t cycle = 0;
  std::vector<uint64_t> start_cycle(c.blocks.size(), 0), done_cycle(c.blocks.size(), 0);
  int hold_delay[4] = {0, 0, 0, 0};
  long quads_after_hold = 0, max_after_hold = 0;
  bool stall_phase = false;
  const uint64_t limit = 2000ull * c.blocks.size() + 100000;

  while (results < c.blocks.size() && cycle < limit) {
    // Inputs for this cycle, set before the rising edge
    dut->block_start = 0;
    dut->quad_advance = 0;
    if (quad < 0 && next_block < c.blocks.size() && dut->coder_idle) {
      Block &b = c.blocks[next_block];
      dut->block_start = 1;
      dut->block_index = b.index;
      dut->block_window = b.window;
      dut->block_subband = b.subband;
      dut->block_weight = b.weight;
      dut->block_plane0 = b.plane[0];
      dut->block_plane1 = b.plane[1];
      start_cycle[next_block] = cycle;
      feeding = next_block++;
      quad = 0;
    } else if (quad >= 0) {
      // The source sees hold three cycles late, the most the coder allows for.
      bool held = hold_delay[3] != 0;
      if (!held && uniform(rng) >= c.gap) {
        dut->quad_advance = 1;
        dut->quad_data = c.blocks[feeding].quads[quad];
        if (dut->coder_hold) quads_after_hold++;
        if (++quad == 256) quad = -1;
      }
    }
    if (!dut->coder_hold) quads_after_hold = 0;
    if (quads_after_hold > max_after_hold) max_after_hold = quads_after_hold;

    // Long stalls of the chunk port in the full-scale case
    if (c.ready < 0.1) {
      if (cycle % 400 == 0) stall_phase = !stall_phase;
      dut->chunk_ready = stall_phase ? 0 : 3;
    } else {
      dut->chunk_ready = (uniform(rng) < c.ready ? 1 : 0) | (uniform(rng) < c.ready ? 2 : 0);
    }
    dut->result_ready = uniform(rng) < c.result_ready;

    dut->clk = 0;
    dut->eval();

    // Sample outputs (they are stable before the edge)
    for (unsigned lane = 0; lane < 2; lane++) {
      if (((dut->chunk_valid >> lane) & 1) && ((dut->chunk_ready >> lane) & 1)) {
        unsigned tag = static_cast<unsigned>(wide_bits(reinterpret_cast<const uint32_t *>(&dut->chunk_tag), 19 * lane, 19));
        unsigned count = static_cast<unsigned>((dut->chunk_count >> (5 * lane)) & 31);
        bool last = (dut->chunk_last >> lane) & 1;
        unsigned index = tag & 0x1FF, window = (tag >> 9) & 3, tag_lane = (tag >> 11) & 1;
        unsigned sub = (tag >> 12) & 7, plane = (tag >> 15) & 15;
        Key key{index, window, lane, sub};
        auto found = block_of.find({index, window});
        if (tag_lane != lane || sub > 5 || found == block_of.end()) {
          fail("bad chunk tag " + std::to_string(tag));
          continue;
        }
        const Block &b = c.blocks[found->second];
        if (plane != b.plane[lane]) fail("chunk tag plane differs");
        if (count > 16 || (count == 0 && !last)) fail("bad chunk count");
        if (lasts[key]) fail("chunk after the last one");
        const uint32_t *words = dut->chunk_data.data();
        for (unsigned i = 0; i < 16; i++) {
          uint8_t byte = static_cast<uint8_t>(wide_bits(words, 128 * lane + 8 * i, 8));
          if (i < count) {
            got[key].push_back(byte);
          } else if (byte != 0) {
            fail("unused chunk byte is not zero");
          }
        }
        if (last) lasts[key]++;
      }
    }
    if (dut->result_valid && dut->result_ready) {
      auto found = block_of.find({dut->result_index, dut->result_window});
      if (found == block_of.end()) {
        fail("result for an unknown block");
      } else {
        const Block &b = c.blocks[found->second];
        done_cycle[found->second] = cycle;
        if (dut->result_subband != b.subband || dut->result_weight != b.weight ||
            dut->result_plane0 != b.plane[0] || dut->result_plane1 != b.plane[1]) {
          fail("result fields differ at block " + std::to_string(b.index));
        }
        const uint32_t *length = dut->result_length.data();
        const uint32_t *distortion = dut->result_distortion.data();
        for (int lane = 0; lane < 2; lane++) {
          for (int n = 0; n < 3; n++) {
            uint64_t l = wide_bits(length, 12 * (3 * lane + n), 12);
            uint64_t d = wide_bits(distortion, 48 * (3 * lane + n), 48);
            uint64_t want_l = std::min<uint64_t>(b.lane[lane].length[n], 4095);
            if (l != want_l) {
              fail("block " + std::to_string(b.index) + " lane " + std::to_string(lane) + " length " +
                   std::to_string(n) + ": " + std::to_string(l) + " want " + std::to_string(want_l));
            }
            if (d != b.lane[lane].distortion[n]) {
              fail("block " + std::to_string(b.index) + " lane " + std::to_string(lane) + " distortion " +
                   std::to_string(n) + " differs");
            }
          }
        }
      }
      results++;
    }

    dut->clk = 1;
    dut->eval();
    hold_delay[3] = hold_delay[2];
    hold_delay[2] = hold_delay[1];
    hold_delay[1] = hold_delay[0];
    hold_delay[0] = dut->coder_hold;
    cycle++;
  }

  // Drain the chunk port
  for (int i = 0; i < 4000; i++) {
    dut->block_start = 0;
    dut->quad_advance = 0;
    dut->chunk_ready = 3;
    dut->clk = 0;
    dut->eval();
    for (unsigned lane = 0; lane < 2; lane++) {
      if ((dut->chunk_valid >> lane) & 1) {
        unsigned tag = static_cast<unsigned>(wide_bits(reinterpret_cast<const uint32_t *>(&dut->chunk_tag), 19 * lane, 19));
        unsigned count = static_cast<unsigned>((dut->chunk_count >> (5 * lane)) & 31);
        Key key{tag & 0x1FF, (tag >> 9) & 3, lane, (tag >> 12) & 7};
        for (unsigned k = 0; k < count; k++) {
          got[key].push_back(static_cast<uint8_t>(wide_bits(dut->chunk_data.data(), 128 * lane + 8 * k, 8)));
        }
        if ((dut->chunk_last >> lane) & 1) lasts[key]++;
      }
    }
    dut->clk = 1;
    dut->eval();
  }

  if (results < c.blocks.size()) fail("timed out with " + std::to_string(results) + " results");

  size_t streams = 0;
  for (const Block &b : c.blocks) {
    for (unsigned lane = 0; lane < 2; lane++) {
      for (unsigned sub = 0; sub < 6; sub++) {
        Key key{b.index, b.window, lane, sub};
        streams++;
        if (lasts[key] != 1) {
          fail("block " + std::to_string(b.index) + " lane " + std::to_string(lane) + " stream " +
               std::to_string(sub) + " has " + std::to_string(lasts[key]) + " last chunks");
        }
        const std::vector<uint8_t> &want = b.lane[lane].stream[sub];
        if (got[key] != want) {
          size_t at = 0;
          while (at < got[key].size() && at < want.size() && got[key][at] == want[at]) at++;
          char near[64];
          std::snprintf(near, sizeof near, " [%02x got, %02x want]", at < got[key].size() ? got[key][at] : 0,
                        at < want.size() ? want[at] : 0);
          fail("block " + std::to_string(b.index) + " lane " + std::to_string(lane) + " stream " +
               std::to_string(sub) + " bytes differ from byte " + std::to_string(at) + " (" +
               std::to_string(got[key].size()) + " got, " + std::to_string(want.size()) + " want)" + near);
        }
      }
    }
  }

  std::printf("%s: %zu blocks, %zu sub-streams, %llu cycles, at most %ld quads after hold\n", c.name.c_str(),
              c.blocks.size(), streams, static_cast<unsigned long long>(cycle), max_after_hold);
  {
    uint64_t worst = 0, total = 0;
    for (size_t b = 0; b < c.blocks.size(); b++) {
      if (done_cycle[b] < start_cycle[b]) continue;
      uint64_t span = done_cycle[b] - start_cycle[b];
      worst = std::max(worst, span);
      total += span;
      if (c.limit && span > c.limit) {
        fail("block " + std::to_string(c.blocks[b].index) + " took " + std::to_string(span) + " cycles, more than " +
             std::to_string(c.limit));
      }
    }
    double bits = 0;
    for (const Block &b : c.blocks) bits += 8.0 * (b.lane[0].length[2] + b.lane[1].length[2]) / 1024.0;
    std::printf("%s: cycles from block_start to result, mean %.1f, worst %llu, at %.1f coded bits per sample\n",
                c.name.c_str(), static_cast<double>(total) / c.blocks.size(), static_cast<unsigned long long>(worst),
                bits / c.blocks.size());
  }
  std::printf("%s: %d passed, %d failed\n", c.name.c_str(), errors ? 0 : 1, errors ? 1 : 0);
  dut->final();
  return errors ? 1 : 0;
}
