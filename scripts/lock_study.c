/* Monte Carlo of one pair's lock search on a channel, by the rule of release 1.0 or 1.1. */
#include <math.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define STATE_MASK ((1ULL << 33) - 1)
#define WINDOW 256
#define SAMPLE_LIMIT 1000000L
#define ADJUST_LIMIT 64
#define LOAD_WINDOWS 3

typedef uint64_t state_t;

/* LINK PARTNER
 * The channel's first pre cursors are pre-cursors, given as pN on the command
 * line, and the main cursor follows them. The main cursor multiplies the symbol
 * sent pre samples ago, so the true phase of a generator lies pre steps behind
 * the partner's state. */
static uint32_t noise_seed;
static double channel[16];
static int channel_length;
static int pre;
static double noise = 0.02;
static state_t partner;
static double sent[16];

static int bit_of(state_t s, int ahead) { return (int)(((s >> (32 - ahead)) ^ (s >> (12 - ahead))) & 1); }
static state_t step(state_t s) { return ((s << 1) | (state_t)bit_of(s, 0)) & STATE_MASK; }
static state_t step_back(state_t s) { return (s >> 1) | (((s ^ (s >> 13)) & 1) << 32); }

static uint32_t draw(void)
{
  noise_seed = noise_seed * 1664525u + 1013904223u;
  return noise_seed >> 8;
}

/* Same channel, noise and 12-bit quantization as the testbench's partner. */
static int next_sample(void)
{
  int symbol = bit_of(partner, 0);
  double z = 0.0;
  int q;

  partner = step(partner);
  memmove(sent + 1, sent, 15 * sizeof(double));
  sent[0] = symbol ? -1.0 : 1.0;
  for (int j = 0; j < channel_length; j++) z += channel[j] * sent[j];
  z += noise * ((double)(draw() % 65536) + (double)(draw() % 65536) - 65535.0) / 65536.0;
  q = (int)lrint(z * 64.0);
  if (q > 2047) q = 2047;
  if (q < -2048) q = -2048;
  return q;
}

/* The generator state at the true phase: the partner's, pre steps back. */
static state_t true_phase(void)
{
  state_t s = partner;
  for (int i = 0; i < pre; i++) s = step_back(s);
  return s;
}

/* Offset of a generator against the true phase: ahead > 0, behind < 0, 99 further than 70 either way. */
static int offset_of(state_t g)
{
  state_t reference = true_phase();
  state_t ahead = reference, behind = reference;
  if (g == reference) return 0;
  for (int k = 1; k <= 70; k++) {
    ahead = step(ahead);
    behind = step_back(behind);
    if (ahead == g) return k;
    if (behind == g) return -k;
  }
  return 99;
}

/* SEARCH
 * Returns 2 for a lock, 3 for a failed search and 1 for a search still running at the limit. */
struct search {
  int rule, seeded;
  state_t g;
  long samples;
  int adjusts, slips, advances;
};

static int run_search(struct search *s)
{
  int loading = !s->seeded, deciding = 0, slipping = 0, count = 0, windows = 0, errors = 0;
  long c[3] = {0, 0, 0}, magnitude = 0;

  while (s->samples < SAMPLE_LIMIT) {
    int z = next_sample(), sign = z < 0;
    s->samples++;

    if (loading) {
      s->g = ((s->g << 1) | (state_t)sign) & STATE_MASK;
      if (++count == 33) {
        loading = 0;
        count = 0;
        windows = 0;
      }
      continue;
    }

    if (slipping) {
      slipping = 0;
      continue;
    }

    if (deciding) {
      int audible = magnitude >= 4096;
      int lock_test = audible && 4 * c[0] >= 3 * magnitude && 4 * (c[0] - c[1]) >= magnitude && 4 * (c[0] - c[2]) >= magnitude;
      int best = (c[1] > c[0] && c[1] >= c[2]) ? 1 : (c[2] > c[0] && c[2] > c[1]) ? 2 : 0;
      int advance_test = audible && best > 0 && 4 * c[best] >= 3 * magnitude;
      deciding = 0;
      c[0] = c[1] = c[2] = magnitude = 0;
      if (lock_test) {
        s->g = step(s->g);
        if (s->seeded || windows == LOAD_WINDOWS) return 2;
      } else if (advance_test && (!s->seeded || s->adjusts < ADJUST_LIMIT)) {
        for (int j = 0; j <= best; j++) s->g = step(s->g);
        if (s->seeded) { s->adjusts++; s->advances++; }
      } else if (!s->seeded) {
        s->g = (state_t)sign;
        count = 1;
        loading = 1;
      } else if (s->adjusts == ADJUST_LIMIT) {
        return 3;
      } else {
        s->adjusts++;
        s->slips++;
      }
      continue;
    }

    for (int j = 0; j < 3; j++) c[j] += bit_of(s->g, j) ? -z : z;
    magnitude += z < 0 ? -z : z;
    errors += sign ^ bit_of(s->g, 0);
    s->g = step(s->g);
    if (++count < WINDOW) continue;
    count = 0;
    if (windows < LOAD_WINDOWS) windows++;

    if (s->rule == 11) {
      deciding = 1;
      continue;
    }

    /* release 1.0: at most 96 disagreements lock, a failure slips or loads again */
    if (errors <= 96) return 2;
    errors = 0;
    c[0] = c[1] = c[2] = magnitude = 0;
    if (!s->seeded) {
      loading = 1;
      s->g = 0;
    } else if (s->adjusts == ADJUST_LIMIT) {
      return 3;
    } else {
      s->adjusts++;
      s->slips++;
      slipping = 1;
    }
  }
  return 1;
}

int main(int argc, char **argv)
{
  int rule, seeded, lead = 0, trials;
  long at[141] = {0}, locked_distant = 0, failed = 0, running = 0, samples = 0;

  if (argc < 6) {
    fprintf(stderr, "usage: lock_study RULE SEED TRIALS RANDOM_SEED [pH-n ... pH-1] H0 [H1 ...]\n"
                    "  RULE 10 or 11, SEED u for an unseeded lock or the seed's lead in samples,\n"
                    "  pre-cursors marked with a leading p\n");
    return 2;
  }
  rule = atoi(argv[1]);
  seeded = strcmp(argv[2], "u") != 0;
  if (seeded) lead = atoi(argv[2]);
  trials = atoi(argv[3]);
  noise_seed = (uint32_t)strtoul(argv[4], 0, 0);
  channel_length = argc - 5;
  if (channel_length > 16 || (rule != 10 && rule != 11)) {
    fprintf(stderr, "lock_study: bad rule or channel\n");
    return 2;
  }
  for (int i = 0; i < channel_length; i++) {
    const char *cursor = argv[5 + i];
    if (cursor[0] == 'p') {
      if (i != pre) {
        fprintf(stderr, "lock_study: pre-cursors come first\n");
        return 2;
      }
      pre++;
      cursor++;
    }
    channel[i] = atof(cursor);
  }
  if (pre == channel_length) {
    fprintf(stderr, "lock_study: no main cursor\n");
    return 2;
  }
  if (getenv("NOISE")) noise = atof(getenv("NOISE"));

  partner = 0x1ABCDEF01ULL;
  for (int i = 0; i < 100; i++) next_sample();

  for (int trial = 0; trial < trials; trial++) {
    struct search s = {rule, seeded, 0, 0, 0, 0, 0};
    int skip = (int)(draw() % 1000), outcome;
    for (int i = 0; i < skip; i++) next_sample();
    if (seeded) {
      s.g = true_phase();
      for (int i = 0; i < lead; i++) s.g = step(s.g);
      for (int i = 0; i < -lead; i++) s.g = step_back(s.g);
    }
    outcome = run_search(&s);
    if (outcome == 2) {
      int offset = offset_of(s.g);
      if (offset == 99) locked_distant++;
      else at[offset + 70]++;
      samples += s.samples;
    } else if (outcome == 3) {
      failed++;
    } else {
      running++;
    }
  }

  printf("rule %d seed %s noise %.2f channel", rule, argv[2], noise);
  for (int i = 0; i < channel_length; i++) printf(" %s", argv[5 + i]);
  printf(" | trials %d locked_true %ld locked_wrong %ld locked_distant %ld failed %ld running %ld", trials, at[70],
         trials - at[70] - locked_distant - failed - running, locked_distant, failed, running);
  printf(" mean_samples_to_lock %.0f", trials - failed - running ? (double)samples / (trials - failed - running) : 0.0);
  /* The class bounds a pre-cursor by h_0 - 0.4 m, so such lines also give m, the
   * mean sample magnitude, over 65,536 samples that the trials never see. */
  if (pre > 0) {
    double sum = 0.0;
    for (int i = 0; i < 65536; i++) sum += abs(next_sample()) / 64.0;
    printf(" mean_magnitude %.3f", sum / 65536.0);
  }
  printf("\n");
  return 0;
}
