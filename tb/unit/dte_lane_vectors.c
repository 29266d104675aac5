#include <emmintrin.h>
#include <inttypes.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

enum { OP_COPY, OP_SUM, OP_MIN, OP_MAX, OP_AND, OP_OR, OP_XOR, OP_COPY_ALT };
enum { INT32, INT64, FP32, FP64 };

struct vector {
    uint64_t control;
    uint64_t a;
    uint64_t b;
    uint64_t expected;
};

static struct vector *vectors;
static size_t vector_count;
static size_t vector_capacity;
static uint64_t rng_state = 0x9e3779b97f4a7c15ull;

/* RANDOM NUMBERS */

static uint64_t next_random(void)
{
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    return rng_state * 0x2545f4914f6cdd1dull;
}

static unsigned pick(unsigned range)
{
    return (unsigned)(next_random() % range);
}

/* HOST REFERENCE */

static uint64_t host_fp64(int op, uint64_t a, uint64_t b)
{
    __m128d x = _mm_castsi128_pd(_mm_cvtsi64_si128((long long)a));
    __m128d y = _mm_castsi128_pd(_mm_cvtsi64_si128((long long)b));
    __m128d r;

    if (op == OP_SUM)
        r = _mm_add_sd(x, y);
    else if (op == OP_MIN)
        r = _mm_min_sd(x, y);
    else
        r = _mm_max_sd(x, y);
    return (uint64_t)_mm_cvtsi128_si64(_mm_castpd_si128(r));
}

static uint64_t host_fp32(int op, uint64_t a, uint64_t b)
{
    __m128 x = _mm_castsi128_ps(_mm_cvtsi32_si128((int)(uint32_t)a));
    __m128 y = _mm_castsi128_ps(_mm_cvtsi32_si128((int)(uint32_t)b));
    __m128 r;

    if (op == OP_SUM)
        r = _mm_add_ss(x, y);
    else if (op == OP_MIN)
        r = _mm_min_ss(x, y);
    else
        r = _mm_max_ss(x, y);
    return (uint32_t)_mm_cvtsi128_si32(_mm_castps_si128(r));
}

static uint64_t host_int(int op, int wide, uint64_t a, uint64_t b)
{
    int64_t sa = wide ? (int64_t)a : (int64_t)(int32_t)(uint32_t)a;
    int64_t sb = wide ? (int64_t)b : (int64_t)(int32_t)(uint32_t)b;
    uint64_t r;

    switch (op) {
    case OP_SUM: r = a + b; break;
    case OP_MIN: r = sa < sb ? a : b; break;
    case OP_MAX: r = sa > sb ? a : b; break;
    case OP_AND: r = a & b; break;
    case OP_OR:  r = a | b; break;
    default:     r = a ^ b; break;
    }
    return wide ? r : (uint32_t)r;
}

static void add_vector(int op, int etype, int wide, uint64_t a, uint64_t b)
{
    struct vector v;

    if (vector_count == vector_capacity) {
        vector_capacity = vector_capacity ? 2 * vector_capacity : 65536;
        vectors = realloc(vectors, vector_capacity * sizeof *vectors);
        if (!vectors) {
            perror("realloc");
            exit(1);
        }
    }
    if (!wide) {
        a = (uint32_t)a;
        b = (uint32_t)b;
    }
    v.control = (uint64_t)op | (uint64_t)etype << 4 | (uint64_t)wide << 8;
    v.a = a;
    v.b = b;
    if (op == OP_COPY || op == OP_COPY_ALT)
        v.expected = a;
    else if (etype == FP64)
        v.expected = host_fp64(op, a, b);
    else if (etype == FP32)
        v.expected = host_fp32(op, a, b);
    else
        v.expected = host_int(op, wide, a, b);
    vectors[vector_count++] = v;
}

/* FLOAT OPERANDS
   Formats are described by their exponent and fraction widths, so one set of
   generators serves fp32 and fp64. */

struct format {
    int exp_bits;
    int frac_bits;
};

static const struct format single_format = { 8, 23 };
static const struct format double_format = { 11, 52 };

static uint64_t mask_of(int bits)
{
    return bits >= 64 ? ~0ull : (1ull << bits) - 1;
}

static uint64_t pack(const struct format *f, uint64_t sign, uint64_t exp, uint64_t frac)
{
    return sign << (f->exp_bits + f->frac_bits) | (exp & mask_of(f->exp_bits)) << f->frac_bits | (frac & mask_of(f->frac_bits));
}

static uint64_t exp_of(const struct format *f, uint64_t x)
{
    return x >> f->frac_bits & mask_of(f->exp_bits);
}

static uint64_t sign_of(const struct format *f, uint64_t x)
{
    return x >> (f->exp_bits + f->frac_bits) & 1;
}

static uint64_t random_fraction(const struct format *f)
{
    uint64_t frac = next_random() & mask_of(f->frac_bits);

    /* Sparse low bits make exact ties and clean cancellations common. */
    switch (pick(4)) {
    case 0: return frac & ~mask_of(pick((unsigned)f->frac_bits + 1));
    case 1: return frac | mask_of(pick((unsigned)f->frac_bits + 1));
    default: return frac;
    }
}

static uint64_t special_value(const struct format *f, unsigned index)
{
    uint64_t emax = mask_of(f->exp_bits);
    uint64_t fmax = mask_of(f->frac_bits);
    uint64_t quiet = 1ull << (f->frac_bits - 1);
    uint64_t sign = index & 1;

    switch (index >> 1) {
    case 0:  return pack(f, sign, 0, 0);
    case 1:  return pack(f, sign, emax, 0);
    case 2:  return pack(f, sign, emax, quiet);
    case 3:  return pack(f, sign, emax, quiet | 0x5a5);
    case 4:  return pack(f, sign, emax, 1);
    case 5:  return pack(f, sign, emax, fmax >> 1);
    case 6:  return pack(f, sign, 0, 1);
    case 7:  return pack(f, sign, 0, fmax);
    case 8:  return pack(f, sign, 1, 0);
    case 9:  return pack(f, sign, emax - 1, fmax);
    case 10: return pack(f, sign, emax >> 1, 0);
    case 11: return pack(f, sign, emax >> 1, fmax);
    case 12: return pack(f, sign, 0, quiet);
    default: return pack(f, sign, f->frac_bits + 1, 1);
    }
}

#define SPECIAL_COUNT 28

static uint64_t random_float(const struct format *f)
{
    uint64_t emax = mask_of(f->exp_bits);
    uint64_t sign = next_random() & 1;

    switch (pick(10)) {
    case 0:  return special_value(f, pick(SPECIAL_COUNT));
    case 1:  return next_random() & mask_of(1 + f->exp_bits + f->frac_bits);
    case 2:  return pack(f, sign, 0, random_fraction(f));
    case 3:  return pack(f, sign, 1 + pick(4), random_fraction(f));
    case 4:  return pack(f, sign, emax - 1 - pick(3), random_fraction(f));
    case 5:  return pack(f, sign, emax, next_random() | pick(2));
    default: return pack(f, sign, (emax >> 1) - 20 + pick(40), random_fraction(f));
    }
}

/* The second operand is mostly placed near the first, to reach alignment,
   cancellation, rounding and overflow cases that random bits rarely hit. */
static uint64_t related_float(const struct format *f, uint64_t a)
{
    uint64_t sign_bit = 1ull << (f->exp_bits + f->frac_bits);
    uint64_t emax = mask_of(f->exp_bits);
    uint64_t exp = exp_of(f, a);
    uint64_t sign = next_random() & 1;
    int64_t shifted;

    switch (pick(8)) {
    case 0:
        return a ^ sign_bit;
    case 1:
        return (a ^ sign_bit) + pick(5) - 2;
    case 2:
        return a + pick(5) - 2;
    case 3:
        shifted = (int64_t)exp - (int64_t)pick((unsigned)f->frac_bits + 8);
        return pack(f, sign, shifted < 0 ? 0 : (uint64_t)shifted, random_fraction(f));
    case 4:
        shifted = (int64_t)exp - f->frac_bits - 1 - pick(3) + 1;
        return pack(f, sign, shifted < 0 ? 0 : (uint64_t)shifted, pick(2) ? 0 : random_fraction(f));
    case 5:
        return pack(f, sign_of(f, a), emax - 1 - pick(2), random_fraction(f));
    default:
        return random_float(f);
    }
}

static void float_vectors(int etype, size_t sums, size_t compares)
{
    const struct format *f = etype == FP32 ? &single_format : &double_format;
    int wide = etype == FP64;
    unsigned i;
    unsigned j;
    size_t n;

    for (i = 0; i < SPECIAL_COUNT; i++) {
        for (j = 0; j < SPECIAL_COUNT; j++) {
            add_vector(OP_SUM, etype, wide, special_value(f, i), special_value(f, j));
            add_vector(OP_MIN, etype, wide, special_value(f, i), special_value(f, j));
            add_vector(OP_MAX, etype, wide, special_value(f, i), special_value(f, j));
        }
    }
    for (n = 0; n < sums; n++) {
        uint64_t a = random_float(f);
        uint64_t b = pick(4) ? related_float(f, a) : random_float(f);

        if (pick(2))
            add_vector(OP_SUM, etype, wide, a, b);
        else
            add_vector(OP_SUM, etype, wide, b, a);
    }
    for (n = 0; n < compares; n++) {
        uint64_t a = random_float(f);
        uint64_t b = pick(2) ? related_float(f, a) : random_float(f);

        add_vector(pick(2) ? OP_MIN : OP_MAX, etype, wide, a, b);
    }
}

/* INTEGER OPERANDS */

static uint64_t random_int(int wide)
{
    static const uint64_t edges[] = {
        0, 1, ~0ull, 2, ~1ull,
        0x7fffffffffffffffull, 0x8000000000000000ull, 0x8000000000000001ull, 0x7ffffffffffffffeull,
        0x7fffffff, 0x80000000, 0x80000001, 0x7ffffffe, 0xffffffff
    };
    uint64_t x;

    switch (pick(4)) {
    case 0:  x = edges[pick(sizeof edges / sizeof edges[0])]; break;
    case 1:  x = (uint64_t)(int64_t)(int)(pick(65) - 32); break;
    default: x = next_random(); break;
    }
    return wide ? x : (uint32_t)x;
}

static void int_vectors(int etype, size_t per_op)
{
    int wide = etype == INT64;
    int op;
    size_t n;

    for (op = OP_SUM; op <= OP_XOR; op++) {
        for (n = 0; n < per_op; n++) {
            uint64_t a = random_int(wide);
            uint64_t b;

            switch (pick(4)) {
            case 0:  b = a + pick(3) - 1; break;
            case 1:  b = 0 - a; break;
            default: b = random_int(wide); break;
            }
            add_vector(op, etype, wide, a, b);
        }
    }
}

/* COPIES
   A copy takes elements of both sizes whatever the element type is. */

static void copy_vectors(size_t count)
{
    size_t n;

    for (n = 0; n < count; n++) {
        int wide = pick(2);

        add_vector(pick(2) ? OP_COPY : OP_COPY_ALT, pick(4), wide, next_random(), next_random());
    }
}

/* OUTPUT */

int main(int argc, char **argv)
{
    FILE *out;
    size_t i;

    if (argc != 3) {
        fprintf(stderr, "usage: %s OUTPUT SEED\n", argv[0]);
        return 2;
    }
    if (_mm_getcsr() != 0x1f80) {
        fprintf(stderr, "MXCSR is 0x%x, not the default 0x1f80\n", _mm_getcsr());
        return 1;
    }
    rng_state ^= strtoull(argv[2], NULL, 0) * 0xbf58476d1ce4e5b9ull;

    float_vectors(FP32, 60000, 16000);
    float_vectors(FP64, 60000, 16000);
    int_vectors(INT32, 6000);
    int_vectors(INT64, 6000);
    copy_vectors(8000);

    /* Shuffle, so operator and type change from one cycle to the next. */
    for (i = vector_count - 1; i > 0; i--) {
        size_t j = (size_t)(next_random() % (i + 1));
        struct vector t = vectors[i];

        vectors[i] = vectors[j];
        vectors[j] = t;
    }

    out = fopen(argv[1], "w");
    if (!out) {
        perror(argv[1]);
        return 1;
    }
    fprintf(out, "%016zx\n", vector_count);
    for (i = 0; i < vector_count; i++)
        fprintf(out, "%016" PRIx64 "\n%016" PRIx64 "\n%016" PRIx64 "\n%016" PRIx64 "\n",
                vectors[i].control, vectors[i].a, vectors[i].b, vectors[i].expected);
    if (fclose(out) != 0) {
        perror(argv[1]);
        return 1;
    }
    printf("%zu vectors\n", vector_count);
    return 0;
}
