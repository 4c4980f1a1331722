#include <stdint.h>
#include <stdio.h>
#include <string.h>

// Release 1.3: the sample is shifted by 4k ahead of the multiplier.
static uint32_t before(uint32_t x, uint32_t recip_use, uint32_t k) {
  uint32_t scaled = (x << (4 * k)) & 0x7FFF;
  uint32_t product[4];
  for (int i = 0; i < 4; i++) {
    product[i] = scaled * ((recip_use >> (5 * i)) & 31);
  }
  uint32_t rounded = product[0] + (product[1] << 5) + (product[2] << 10) + ((product[3] & 0x1FFFF) << 15) + 131072u;
  return (rounded >> 30) ? 4095 : (rounded >> 18) & 4095;
}

// Release 1.4: the shift is a choice of the sum's bits and of the rounding constant.
static uint32_t after(uint32_t x, uint32_t recip_use, uint32_t k, int wrong_field) {
  static const uint32_t rounding[4] = {131072, 8192, 512, 32};
  uint64_t sum = 0;
  for (int i = 0; i < 4; i++) {
    sum += (uint64_t)(x * ((recip_use >> (5 * i)) & 31)) << (5 * i);
  }
  uint64_t rounded = (sum & 0xFFFFFFFFull) + rounding[k];
  uint32_t low = 18 - 4 * k - (wrong_field && k == 1);
  return (rounded >> (30 - 4 * k)) ? 4095 : (uint32_t)((rounded >> low) & 4095);
}

int main(int argc, char **argv) {
  // --wrong-field takes one bit too low for k = 1, and the comparison must then fail.
  int wrong_field = argc > 1 && strcmp(argv[1], "--wrong-field") == 0;
  uint64_t compared = 0;
  uint64_t outside = 0;
  uint64_t mismatches = 0;
  for (uint32_t shift = 0; shift < 16; shift++) {
    uint32_t m = shift & 3;
    uint32_t k = shift >> 2;
    for (uint32_t recip = 0; recip < (1u << 17); recip++) {
      uint32_t recip_use = (recip << m) & 0xFFFFF;
      for (uint32_t x = 0; x < 4096; x++) {
        // The pixel input guarantees x << j below 2^15 and the rounded value below 2^32.
        uint64_t exact = ((uint64_t)x << (4 * k)) * recip_use + 131072;
        if (((uint64_t)x << (4 * k)) >= 32768 || exact >= (1ull << 32)) {
          outside++;
          continue;
        }
        compared++;
        if (before(x, recip_use, k) != after(x, recip_use, k, wrong_field)) {
          if (mismatches < 3) {
            printf("MISMATCH x %u recip %u shift %u\n", x, recip, shift);
          }
          mismatches++;
        }
      }
    }
  }
  printf("NORMALIZE %s: %llu inputs compared, %llu outside the invariants, %llu mismatches\n",
         mismatches ? "FAIL" : "PASS", (unsigned long long)compared, (unsigned long long)outside,
         (unsigned long long)mismatches);
  return mismatches != 0;
}
