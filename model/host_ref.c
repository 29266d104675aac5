#include <emmintrin.h>
#include <inttypes.h>
#include <stdint.h>
#include <stdio.h>
#include <string.h>
#include <xmmintrin.h>

/* SINGLE PRECISION */
static void binary32(uint32_t a, uint32_t b)
{
    __m128 va = _mm_castsi128_ps(_mm_cvtsi32_si128((int)a));
    __m128 vb = _mm_castsi128_ps(_mm_cvtsi32_si128((int)b));
    uint32_t sum = (uint32_t)_mm_cvtsi128_si32(_mm_castps_si128(_mm_add_ss(va, vb)));
    uint32_t low = (uint32_t)_mm_cvtsi128_si32(_mm_castps_si128(_mm_min_ss(va, vb)));
    uint32_t high = (uint32_t)_mm_cvtsi128_si32(_mm_castps_si128(_mm_max_ss(va, vb)));
    printf("%08" PRIx32 " %08" PRIx32 " %08" PRIx32 "\n", sum, low, high);
}

/* DOUBLE PRECISION */
static void binary64(uint64_t a, uint64_t b)
{
    __m128d va = _mm_castsi128_pd(_mm_cvtsi64_si128((long long)a));
    __m128d vb = _mm_castsi128_pd(_mm_cvtsi64_si128((long long)b));
    uint64_t sum = (uint64_t)_mm_cvtsi128_si64(_mm_castpd_si128(_mm_add_sd(va, vb)));
    uint64_t low = (uint64_t)_mm_cvtsi128_si64(_mm_castpd_si128(_mm_min_sd(va, vb)));
    uint64_t high = (uint64_t)_mm_cvtsi128_si64(_mm_castpd_si128(_mm_max_sd(va, vb)));
    printf("%016" PRIx64 " %016" PRIx64 " %016" PRIx64 "\n", sum, low, high);
}

int main(void)
{
    char line[128];
    unsigned width;
    uint64_t a;
    uint64_t b;

    /* Round to nearest even, no flush to zero, every exception masked. */
    _mm_setcsr(0x1F80);

    while (fgets(line, sizeof line, stdin)) {
        if (sscanf(line, "%u %" SCNx64 " %" SCNx64, &width, &a, &b) != 3) {
            fprintf(stderr, "host_ref: bad line: %s", line);
            return 1;
        }
        if (width == 32) {
            binary32((uint32_t)a, (uint32_t)b);
        } else if (width == 64) {
            binary64(a, b);
        } else {
            fprintf(stderr, "host_ref: bad width %u\n", width);
            return 1;
        }
    }
    return 0;
}
