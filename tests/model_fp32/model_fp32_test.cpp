// ============================================================================
// model_fp32_test.cpp
// Reference model adder against the host's binary32 addition
// ============================================================================

#include "Vmodel_fp32_harness.h"
#include "verilated.h"

#include <cfenv>
#include <cinttypes>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>

namespace {

constexpr uint64_t pair_count = 1200000;
constexpr uint32_t canonical_nan = 0x7FC00000u;

// splitmix64
uint64_t random_state = 1;

uint64_t next_random() {
  uint64_t z = (random_state += 0x9E3779B97F4A7C15ull);
  z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
  z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
  return z ^ (z >> 31);
}

uint32_t random_bits() { return static_cast<uint32_t>(next_random() >> 32); }

uint32_t random_below(uint32_t limit) { return random_bits() % limit; }

// Special values
const uint32_t specials[] = {
    0x00000000u, 0x80000000u, 0x7F800000u, 0xFF800000u, 0x7FC00000u, 0xFFC00000u, 0x7F800001u,
    0xFFBFFFFFu, 0x00000001u, 0x80000001u, 0x007FFFFFu, 0x807FFFFFu, 0x00800000u, 0x80800000u,
    0x7F7FFFFFu, 0xFF7FFFFFu, 0x3F800000u, 0xBF800000u, 0x00400000u, 0x33800000u,
};
constexpr uint32_t special_count = sizeof(specials) / sizeof(specials[0]);

uint32_t with_exponent(uint32_t bits, uint32_t exponent) {
  return (bits & 0x807FFFFFu) | ((exponent & 0xFFu) << 23);
}

void make_pair(uint64_t index, uint32_t& a, uint32_t& b) {
  a = random_bits();
  b = random_bits();
  switch (index % 8) {
    case 0:  // any bits
      break;
    case 1:  // subnormal operands
      a = with_exponent(a, 0);
      if (random_below(2) != 0) b = with_exponent(b, random_below(3));
      break;
    case 2:  // specials against anything
      a = specials[random_below(special_count)];
      if (random_below(2) != 0) b = specials[random_below(special_count)];
      break;
    case 3:  // near cancellation
      b = (a ^ 0x80000000u) + random_below(5) - 2;
      break;
    case 4:  // close exponents, ties and carries
      b = with_exponent(b, ((a >> 23) & 0xFFu) + random_below(5) - 2);
      if (random_below(4) == 0) b &= 0xFFFFFF00u;
      break;
    case 5:  // exponent differences around the alignment width
      b = with_exponent(b, ((a >> 23) & 0xFFu) - 20 - random_below(12));
      break;
    case 6:  // near overflow
      a = with_exponent(a, 254 - random_below(2));
      b = with_exponent(b, 254 - random_below(3));
      break;
    default:  // small normals that round into subnormals
      a = with_exponent(a, 1 + random_below(3));
      b = with_exponent(b ^ (a & 0x80000000u) ^ 0x80000000u, 1 + random_below(3));
      break;
  }
}

uint32_t host_sum(uint32_t a, uint32_t b) {
  float x;
  float y;
  std::memcpy(&x, &a, 4);
  std::memcpy(&y, &b, 4);
  volatile float z = x + y;
  float result = z;
  if (std::isnan(result)) return canonical_nan;
  uint32_t bits;
  std::memcpy(&bits, &result, 4);
  return bits;
}

}  // namespace

int main(int argc, char** argv) {
  // A second argument "inject" corrupts one model result, so the comparison is seen to fail
  uint64_t seed = argc > 1 ? std::strtoull(argv[1], nullptr, 0) : 1;
  bool inject = argc > 2 && std::strcmp(argv[2], "inject") == 0;
  random_state = seed;
  std::fesetround(FE_TONEAREST);

  VerilatedContext context;
  Vmodel_fp32_harness harness{&context};

  uint64_t passed = 0;
  uint64_t failed = 0;
  for (uint64_t index = 0; index < pair_count; ++index) {
    uint32_t a;
    uint32_t b;
    make_pair(index, a, b);
    harness.a = a;
    harness.b = b;
    harness.eval();
    uint32_t model = harness.sum;
    if (inject && index == pair_count / 2) model ^= 1u;
    uint32_t expected = host_sum(a, b);
    if (model == expected) {
      ++passed;
    } else {
      if (failed < 10) {
        std::printf("mismatch: %08" PRIX32 " + %08" PRIX32 " model %08" PRIX32 " host %08" PRIX32 "\n", a, b,
                    model, expected);
      }
      ++failed;
    }
  }
  harness.final();
  std::printf("%" PRIu64 " passed, %" PRIu64 " failed\n", passed, failed);
  return failed == 0 ? 0 : 1;
}
