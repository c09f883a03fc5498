// ============================================================================
// fp32_add_test.cpp
// Adder test against the host's binary32 addition
// ============================================================================

#include "Vare_fp32_add.h"
#include "verilated.h"

#include <cfenv>
#include <cinttypes>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <vector>

namespace {

// ============================================================================
// Operand generation
// ============================================================================

struct Operands {
  uint32_t a;
  uint32_t b;
  bool add_enable;
  int group;
};

const char* const group_names[] = {
    "special values",  "random bits",   "exponent difference", "near cancellation",
    "subnormals",      "rounding ties", "near overflow",       "masked",
};
constexpr int group_count = sizeof(group_names) / sizeof(group_names[0]);
constexpr uint64_t minimum_vectors = 2000000;

class Random {
 public:
  explicit Random(uint64_t seed) : state_(seed) {}

  // splitmix64
  uint64_t next() {
    uint64_t z = (state_ += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
  }

  uint32_t bits() { return static_cast<uint32_t>(next() >> 32); }
  uint32_t below(uint32_t limit) { return static_cast<uint32_t>((next() >> 32) % limit); }

 private:
  uint64_t state_;
};

uint32_t pack(uint32_t sign, uint32_t exponent, uint32_t fraction) {
  return (sign << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF);
}

const uint32_t special_values[] = {
    0x00000000, 0x80000000,  // zeros
    0x00000001, 0x80000001,  // smallest subnormal
    0x00000002, 0x00400000,  // subnormals
    0x007FFFFF, 0x807FFFFF,  // largest subnormal
    0x00800000, 0x80800000,  // smallest normal
    0x00800001, 0x00FFFFFF,  // near the normal boundary
    0x3F800000, 0xBF800000,  // one
    0x3F800001, 0xBF7FFFFF,  // one ulp either side of one
    0x4B800000, 0x33800000,  // 2^24 and 2^-24
    0x7F7FFFFF, 0xFF7FFFFF,  // largest finite
    0x7F7FFFFE, 0x7F000000,  // near overflow
    0x7F800000, 0xFF800000,  // infinities
    0x7FC00000, 0xFFC00000,  // quiet NaN
    0x7F800001, 0xFF800001,  // signaling NaN
    0x7FBFFFFF, 0x7FC12345,  // NaN payloads
};

void add_special_values(std::vector<Operands>& vectors) {
  for (uint32_t a : special_values) {
    for (uint32_t b : special_values) {
      vectors.push_back({a, b, true, 0});
      vectors.push_back({a, b, false, 0});
    }
  }
}

void add_random_bits(std::vector<Operands>& vectors, Random& random, int count) {
  for (int i = 0; i < count; i++) {
    vectors.push_back({random.bits(), random.bits(), random.below(8) != 0, 1});
  }
}

// Every exponent difference from 0 to 40, in both operand orders
void add_exponent_differences(std::vector<Operands>& vectors, Random& random, int per_difference) {
  for (uint32_t difference = 0; difference <= 40; difference++) {
    for (int i = 0; i < per_difference; i++) {
      uint32_t large_exponent = difference + random.below(255 - difference);
      uint32_t small_exponent = large_exponent - difference;
      uint32_t large = pack(random.below(2), large_exponent, random.bits());
      uint32_t small = pack(random.below(2), small_exponent, random.bits());
      if (random.below(2) != 0) {
        vectors.push_back({large, small, true, 2});
      } else {
        vectors.push_back({small, large, true, 2});
      }
    }
  }
}

// b is close to -a, often across an exponent boundary
void add_near_cancellation(std::vector<Operands>& vectors, Random& random, int count) {
  for (int i = 0; i < count; i++) {
    uint32_t a = pack(random.below(2), 1 + random.below(254), random.bits());
    if (random.below(4) == 0) {
      a &= 0xFFFFFF00;
    }
    int32_t offset = static_cast<int32_t>(random.below(64)) - 32;
    if (random.below(4) == 0) {
      offset = static_cast<int32_t>(random.below(1 << 20)) - (1 << 19);
    }
    uint32_t magnitude = static_cast<uint32_t>(static_cast<int32_t>(a & 0x7FFFFFFF) + offset);
    if (magnitude >= 0x7F800000) {
      magnitude = a & 0x7FFFFFFF;
    }
    uint32_t b = (~a & 0x80000000) | magnitude;
    vectors.push_back({a, b, true, 3});
  }
}

void add_subnormals(std::vector<Operands>& vectors, Random& random, int count) {
  for (int i = 0; i < count; i++) {
    uint32_t a = pack(random.below(2), 0, random.bits());
    uint32_t b;
    switch (random.below(3)) {
      case 0:
        b = pack(random.below(2), 0, random.bits());
        break;
      case 1:
        b = pack(random.below(2), 1 + random.below(3), random.bits());
        break;
      default:
        b = pack(random.below(2), 1 + random.below(30), random.bits());
        break;
    }
    if (random.below(2) != 0) {
      vectors.push_back({a, b, true, 4});
    } else {
      vectors.push_back({b, a, true, 4});
    }
  }
}

// The bits of the smaller operand below the result's last place are exactly
// one half, or one half and a little, or a little less
void add_rounding_ties(std::vector<Operands>& vectors, Random& random, int count) {
  for (int i = 0; i < count; i++) {
    uint32_t difference = 1 + random.below(26);
    uint32_t large_exponent = difference + 1 + random.below(253 - difference);
    uint32_t fraction = random.bits();
    uint32_t low_bits = difference - 1 + random.below(3);
    if (low_bits < 1) {
      low_bits = 1;
    }
    if (low_bits > 23) {
      low_bits = 23;
    }
    uint32_t low_mask = (1u << low_bits) - 1;
    uint32_t pattern = 1u << (low_bits - 1);
    switch (random.below(4)) {
      case 0:
        pattern -= 1;
        break;
      case 1:
        pattern += 1;
        break;
      default:
        break;
    }
    fraction = (fraction & ~low_mask) | (pattern & low_mask);
    if (difference >= 24 && random.below(2) != 0) {
      fraction = random.below(3) == 0 ? 1 : 0;
    }
    uint32_t large = pack(random.below(2), large_exponent, random.bits());
    uint32_t small = pack(random.below(2), large_exponent - difference, fraction);
    vectors.push_back({large, small, true, 5});
  }
}

void add_near_overflow(std::vector<Operands>& vectors, Random& random, int count) {
  for (int i = 0; i < count; i++) {
    uint32_t sign = random.below(2);
    uint32_t a = pack(sign, 252 + random.below(3), random.bits() | (random.below(2) ? 0x7FFF00 : 0));
    uint32_t b = pack(random.below(4) ? sign : !sign, 230 + random.below(25), random.bits());
    vectors.push_back({a, b, true, 6});
  }
}

void add_masked(std::vector<Operands>& vectors, Random& random, int count) {
  for (int i = 0; i < count; i++) {
    uint32_t a = random.bits();
    switch (random.below(4)) {
      case 0:
        a |= 0x7F800000;
        break;
      case 1:
        a &= 0x807FFFFF;
        break;
      default:
        break;
    }
    vectors.push_back({a, random.bits(), false, 7});
  }
}

// ============================================================================
// Reference
// ============================================================================

uint32_t expected_sum(const Operands& operands) {
  if (!operands.add_enable) {
    return operands.a;
  }
  float a;
  float b;
  std::memcpy(&a, &operands.a, sizeof a);
  std::memcpy(&b, &operands.b, sizeof b);
  float total = a + b;
  if (total != total) {
    return 0x7FC00000;
  }
  uint32_t bits;
  std::memcpy(&bits, &total, sizeof bits);
  return bits;
}

// The reference is meaningless if the host rounds differently or flushes
// subnormals, so the run stops before it starts.
bool host_arithmetic_usable() {
  volatile float smallest;
  volatile float tiny_sum;
  volatile float boundary;
  uint32_t one_bit = 1;
  uint32_t bits;
  std::memcpy(const_cast<float*>(&smallest), &one_bit, sizeof one_bit);
  tiny_sum = smallest + smallest;
  std::memcpy(&bits, const_cast<float*>(&tiny_sum), sizeof bits);
  if (bits != 2) {
    return false;
  }
  uint32_t minimum_normal = 0x00800000;
  std::memcpy(const_cast<float*>(&boundary), &minimum_normal, sizeof minimum_normal);
  tiny_sum = boundary - smallest;
  std::memcpy(&bits, const_cast<float*>(&tiny_sum), sizeof bits);
  if (bits != 0x007FFFFF) {
    return false;
  }
  return std::fegetround() == FE_TONEAREST;
}

}  // namespace

// ============================================================================
// Simulation
// ============================================================================

int main(int argc, char** argv) {
  uint64_t seed = 1;
  if (argc > 1) {
    seed = std::strtoull(argv[1], nullptr, 0);
  }

  if (!host_arithmetic_usable()) {
    std::printf("host binary32 addition is not round to nearest even with subnormals\n");
    std::printf("0 passed, 1 failed\n");
    return 1;
  }

  Random random(seed);
  std::vector<Operands> vectors;
  add_special_values(vectors);
  add_random_bits(vectors, random, 600000);
  add_exponent_differences(vectors, random, 15000);
  add_near_cancellation(vectors, random, 300000);
  add_subnormals(vectors, random, 200000);
  add_rounding_ties(vectors, random, 200000);
  add_near_overflow(vectors, random, 50000);
  add_masked(vectors, random, 100000);

  Verilated::commandArgs(argc, argv);
  Vare_fp32_add adder;
  adder.clk = 0;
  adder.eval();

  // The result of operand set i is in the output register after the
  // third rising edge, counting the edge that samples it.
  constexpr size_t latency = 3;
  uint64_t passed[group_count] = {};
  uint64_t failed[group_count] = {};
  int reported = 0;
  for (size_t cycle = 0; cycle < vectors.size() + latency - 1; cycle++) {
    if (cycle < vectors.size()) {
      adder.a = vectors[cycle].a;
      adder.b = vectors[cycle].b;
      adder.add_enable = vectors[cycle].add_enable;
    }
    adder.clk = 1;
    adder.eval();
    adder.clk = 0;
    adder.eval();

    if (cycle + 1 < latency) {
      continue;
    }
    const Operands& checked = vectors[cycle + 1 - latency];
    uint32_t expected = expected_sum(checked);
    if (adder.sum == expected) {
      passed[checked.group]++;
      continue;
    }
    failed[checked.group]++;
    if (reported < 10) {
      std::printf("mismatch: a %08" PRIx32 " b %08" PRIx32 " add_enable %d expected %08" PRIx32
                  " got %08" PRIx32 "\n",
                  checked.a, checked.b, checked.add_enable, expected, adder.sum);
      reported++;
    }
  }
  adder.final();

  uint64_t total_passed = 0;
  uint64_t total_failed = 0;
  for (int group = 0; group < group_count; group++) {
    std::printf("%-20s %9" PRIu64 " passed, %" PRIu64 " failed\n", group_names[group], passed[group],
                failed[group]);
    total_passed += passed[group];
    total_failed += failed[group];
  }
  std::printf("seed %" PRIu64 "\n", seed);
  std::printf("%" PRIu64 " passed, %" PRIu64 " failed\n", total_passed, total_failed);

  if (total_passed + total_failed < minimum_vectors) {
    std::printf("too few operand sets: %" PRIu64 "\n", total_passed + total_failed);
    return 1;
  }
  return total_failed == 0 ? 0 : 1;
}
