// Unit harness for the control path: tag stage, miss queue, L1 port, staging, cache and packer.
//
// The harness plays the edge-agreement stage, L1 and the decoder. L1 lines carry their own address and a content
// generation, and the decoder model derives every lattice value from them, so a row read from the wrong slot,
// line or generation shows up as a value mismatch. Every hit must leave exactly once with the expected row.
#include "Vtb_control.h"
#include "verilated.h"

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <random>
#include <string>
#include <tuple>
#include <vector>

namespace {

std::mt19937_64 rng;
uint64_t cycle = 0;
int errors = 0;

uint64_t mix(uint64_t x) {
  x += 0x9e3779b97f4a7c15ULL;
  x = (x ^ (x >> 30)) * 0xbf58476d1ce4e5b9ULL;
  x = (x ^ (x >> 27)) * 0x94d049bb133111ebULL;
  return x ^ (x >> 31);
}

void note_error() {
  if (errors > 20) {
    printf("FAIL: too many errors\n");
    std::exit(1);
  }
}

bool chance(double p) { return std::uniform_real_distribution<double>(0.0, 1.0)(rng) < p; }
int pick(int lo, int hi) { return std::uniform_int_distribution<int>(lo, hi)(rng); }

template <std::size_t N>
uint64_t get_bits(const VlWide<N>& w, int lsb, int width) {
  uint64_t v = 0;
  for (int i = 0; i < width; i++) {
    int b = lsb + i;
    v |= static_cast<uint64_t>((w[b / 32] >> (b % 32)) & 1U) << i;
  }
  return v;
}

template <std::size_t N>
void set_bits(VlWide<N>& w, int lsb, int width, uint64_t v) {
  for (int i = 0; i < width; i++) {
    int b = lsb + i;
    uint32_t mask = 1U << (b % 32);
    if ((v >> i) & 1U) {
      w[b / 32] |= mask;
    } else {
      w[b / 32] &= ~mask;
    }
  }
}

uint32_t value_of(uint64_t block, int generation, int depth, int edges, int index) {
  uint64_t h = mix(block * 1000003ULL + static_cast<uint64_t>(generation) * 7919ULL);
  h = mix(h ^ (static_cast<uint64_t>(depth) << 20) ^ (static_cast<uint64_t>(edges) << 24));
  h = mix(h + static_cast<uint64_t>(index));
  return static_cast<uint32_t>(h & 0x7ff);
}

int vertex_count(int depth) {
  int n = 1 << depth;
  return (n + 1) * (n + 2) / 2;
}

struct Hit {
  uint16_t tag;
  uint32_t subtri;
  int depth;
  int row;
  int edges;
  uint32_t base;
  uint64_t consumed = 0;
  int min_generation = 0;
  // An invalidation token in place of a hit, and the content generation that it starts
  bool inv = false;
  int inv_generation = 0;
};

struct Request {
  uint64_t addr;
  int generation;
  uint64_t due;
  int next_line = 0;
};

struct Job {
  int slot;
  int depth;
  int edges;
  int lines_read = 0;
  bool reads_issued[2] = {false, false};
  uint32_t line_words[2][16];
  std::deque<std::tuple<int, uint8_t, int>> writes;  // line, mask, split
  uint64_t block = 0;
  int generation = 0;
};

// Stimulus settings of one phase
struct Phase {
  std::string name;
  int hits;
  int pool_id;
  int subtri_pool;
  double hit_rate;
  double isect_ready;
  double l1_req_ready;
  int l1_latency_max;
  double dec_ready;
  double cw_rate;
  double invalidate;
  double base_change;
  bool isolated;
  double reset_rate;
};

Vtb_control* top;
std::map<uint16_t, Hit> outstanding;
std::deque<Hit> pending_hits;
std::map<int, Request> requests;
std::deque<Job> jobs;
std::deque<std::pair<int, int>> stg_reads;  // job slot, line
int generation = 0;
int applied_generation = 0;
bool inv_pending = false;
// A token leaves edge agreement into the probe register, is applied when the tag stage next runs, and is
// reported to the register port one cycle after that
bool token_in_probe = false;
bool inv_expected = false;
uint32_t current_base = 0x12340;
uint16_t next_tag = 0;
uint64_t hits_returned = 0;
uint64_t consumed_total = 0;
int max_latency = 0;
int latency_checked = 0;
bool l1_presenting = false;
int l1_present_id = 0;
bool cw_presenting = false;
int cw_job = -1;
uint8_t cw_present_mask = 0;
bool cw_present_last = false;
int cw_present_line = 0;
int cw_present_split = 0;
bool stg_presenting = false;
std::pair<int, int> stg_present;
std::map<uint16_t, uint64_t> isolated_watch;
VlWide<16> rsp_snapshot;
uint64_t cover_count[8] = {};
int resets_done = 0;
int cw_wait = 0;
const char* cover_name[8] = {"forced write", "read capture full", "staging capture full", "miss queue nearly full",
                             "fewer than two free slots", "return skid full", "slot dropping", "replay"};
VlWide<16> beat_snapshot;

Job* find_job(int slot) {
  for (auto& j : jobs) {
    if (j.slot == slot) return &j;
  }
  return nullptr;
}

void check_beat() {
  const auto& d = beat_snapshot;
  uint16_t tag = static_cast<uint16_t>(get_bits(d, 0, 16));
  auto it = outstanding.find(tag);
  if (it == outstanding.end()) {
    printf("ERROR cycle %llu: beat with unknown or repeated tag %u\n", (unsigned long long)cycle, tag);
    errors++;
    note_error();
    return;
  }
  Hit h = it->second;
  outstanding.erase(it);
  hits_returned++;
  bool ok = get_bits(d, 16, 20) == h.subtri && static_cast<int>(get_bits(d, 36, 3)) == h.depth &&
            static_cast<int>(get_bits(d, 39, 6)) == h.row && static_cast<int>(get_bits(d, 45, 6)) == h.row + 1 &&
            get_bits(d, 51, 13) == 0;
  for (int b = 427; b < 512; b += 32) {
    ok = ok && get_bits(d, b, std::min(32, 512 - b)) == 0;
  }
  if (!ok) {
    printf("ERROR cycle %llu: header of tag %u wrong\n", (unsigned long long)cycle, tag);
    errors++;
    note_error();
    return;
  }
  uint64_t block = ((static_cast<uint64_t>(h.base) << 2) + 2ULL * h.subtri) & ((1ULL << 34) - 1);
  int first = h.row * (h.row + 1) / 2;
  bool matched = false;
  for (int g = h.min_generation; g <= generation && !matched; g++) {
    bool all = true;
    for (int i = 0; i < 33 && all; i++) {
      uint32_t got = static_cast<uint32_t>(get_bits(d, 64 + 11 * i, 11));
      uint32_t want = i <= h.row ? value_of(block, g, h.depth, h.edges, first + i) : 0;
      all = got == want;
    }
    matched = all;
  }
  if (!matched) {
    printf("ERROR cycle %llu: values of tag %u (subtri %u depth %d row %d) wrong\n", (unsigned long long)cycle, tag,
           h.subtri, h.depth, h.row);
    errors++;
    note_error();
  }
}

struct Key {
  uint32_t subtri;
  int depth;
  int edges;
};

std::map<int, std::vector<Key>> pools;

// Hits draw their subtriangle, depth and agreed edges from a pool, so a small pool gives cached hits
Hit make_hit(const Phase& p) {
  std::vector<Key>& pool = pools[p.pool_id];
  if (pool.empty()) {
    for (int i = 0; i < p.subtri_pool; i++) {
      Key k;
      k.subtri = static_cast<uint32_t>(pick(0, 0xffffe));
      k.depth = pick(0, 5);
      int a0 = chance(0.6) ? k.depth : pick(0, k.depth);
      int a1 = chance(0.7) ? k.depth : pick(0, k.depth);
      int a2 = chance(0.7) ? k.depth : pick(0, k.depth);
      k.edges = (a2 << 6) | (a1 << 3) | a0;
      pool.push_back(k);
    }
  }
  const Key& k = pool[pick(0, static_cast<int>(pool.size()) - 1)];
  Hit h;
  h.tag = next_tag++;
  h.subtri = k.subtri;
  h.depth = k.depth;
  h.edges = k.edges;
  h.row = pick(1, 1 << h.depth);
  h.base = current_base;
  return h;
}

// Inputs for the coming edge, from the model state after the last edge
void drive(const Phase& p) {
  // L1 request port
  top->l1_req_ready = chance(p.l1_req_ready);

  // L1 return: keep a line up until it is taken
  if (!l1_presenting) {
    std::vector<int> due;
    for (auto& r : requests) {
      if (r.second.due <= cycle) due.push_back(r.first);
    }
    if (!due.empty()) {
      l1_presenting = true;
      l1_present_id = due[pick(0, static_cast<int>(due.size()) - 1)];
    }
  }
  top->l1_rsp_valid = l1_presenting;
  if (l1_presenting) {
    Request& r = requests[l1_present_id];
    uint64_t line = r.addr + r.next_line;
    top->l1_rsp_id = l1_present_id;
    top->l1_rsp_last = r.next_line;
    for (int i = 0; i < 16; i++) {
      top->l1_rsp_data[i] = static_cast<uint32_t>(mix(line * 31 + i + r.generation * 1000));
    }
    top->l1_rsp_data[0] = static_cast<uint32_t>(line);
    top->l1_rsp_data[1] = static_cast<uint32_t>(line >> 32) | (static_cast<uint32_t>(r.generation) << 8);
  }

  // Decoder start
  top->dec_start_ready = jobs.size() < 4 && chance(p.dec_ready);

  // Staging reads: line 0 then line 1 of each job, oldest job first
  if (!stg_presenting) {
    for (auto& j : jobs) {
      for (int l = 0; l < 2; l++) {
        if (!j.reads_issued[l]) {
          stg_presenting = true;
          stg_present = {j.slot, l};
          j.reads_issued[l] = true;
          break;
        }
      }
      if (stg_presenting) break;
    }
  }
  top->stg_rd_valid = stg_presenting;
  top->stg_rd_addr = stg_presenting ? ((stg_present.first << 1) | stg_present.second) : 0;
  top->stg_rsp_ready = chance(0.8);

  // Cache writes, jobs interleaved
  if (!cw_presenting && chance(p.cw_rate)) {
    std::vector<int> ready;
    for (std::size_t i = 0; i < jobs.size(); i++) {
      if (!jobs[i].writes.empty()) ready.push_back(static_cast<int>(i));
    }
    if (!ready.empty()) {
      Job& j = jobs[ready[pick(0, static_cast<int>(ready.size()) - 1)]];
      cw_presenting = true;
      cw_job = j.slot;
      cw_present_line = std::get<0>(j.writes.front());
      cw_present_mask = std::get<1>(j.writes.front());
      cw_present_split = std::get<2>(j.writes.front());
      cw_present_last = j.writes.size() == 1;
      j.writes.pop_front();
    }
  }
  top->cw_valid = cw_presenting;
  if (cw_presenting) {
    Job* j = find_job(cw_job);
    top->cw_slot = cw_job;
    top->cw_line = cw_present_line;
    top->cw_split = cw_present_split;
    top->cw_mask = cw_present_mask;
    top->cw_last = cw_present_last;
    int nverts = vertex_count(j->depth);
    for (int w = 0; w < 8; w++) {
      int word = (cw_present_line + (w < cw_present_split ? 1 : 0)) * 8 + w;
      for (int v = 0; v < 11; v++) {
        int index = word * 11 + v;
        uint32_t value = index < nverts ? value_of(j->block, j->generation, j->depth, j->edges, index) : 0;
        if (!((cw_present_mask >> w) & 1)) value = (w * 11 + v) & 0x7ff;
        set_bits(top->cw_data, 121 * w + 11 * v, 11, value);
      }
    }
  }

  top->isect_ready = chance(p.isect_ready);
}

void after_edge(const Phase& p, bool l1_req_fire, bool l1_rsp_fire, bool dec_fire, bool stg_rd_fire, bool stg_rsp_fire,
                bool cw_fire, bool isect_fire, bool inv_fire, int dec_slot, int dec_depth, int dec_edges,
                int req_id, uint64_t req_addr) {
  if (l1_req_fire) {
    if (requests.count(req_id)) {
      printf("ERROR cycle %llu: L1 id %d reused while outstanding\n", (unsigned long long)cycle, req_id);
      errors++;
    note_error();
    }
    Request r;
    r.addr = req_addr;
    r.generation = generation;
    r.due = cycle + pick(2, p.l1_latency_max);
    requests[req_id] = r;
  }
  if (l1_rsp_fire) {
    Request& r = requests[l1_present_id];
    r.next_line++;
    if (r.next_line == 2) requests.erase(l1_present_id);
    l1_presenting = false;
  }
  if (dec_fire) {
    if (find_job(dec_slot)) {
      printf("ERROR cycle %llu: decoder start for busy slot %d\n", (unsigned long long)cycle, dec_slot);
      errors++;
    note_error();
    }
    Job j;
    j.slot = dec_slot;
    j.depth = dec_depth;
    j.edges = dec_edges;
    jobs.push_back(j);
  }
  if (stg_rd_fire) {
    stg_reads.push_back(stg_present);
    stg_presenting = false;
  }
  if (stg_rsp_fire) {
    auto rd = stg_reads.front();
    stg_reads.pop_front();
    Job* j = find_job(rd.first);
    for (int i = 0; i < 16; i++) j->line_words[rd.second][i] = rsp_snapshot[i];
    j->lines_read++;
    if (j->lines_read == 2) {
      uint64_t a0 = j->line_words[0][0] | (static_cast<uint64_t>(j->line_words[0][1] & 0xff) << 32);
      uint64_t a1 = j->line_words[1][0] | (static_cast<uint64_t>(j->line_words[1][1] & 0xff) << 32);
      int g0 = static_cast<int>(j->line_words[0][1] >> 8);
      int g1 = static_cast<int>(j->line_words[1][1] >> 8);
      if (a1 != a0 + 1 || g0 != g1 || (a0 & 1)) {
        printf("ERROR cycle %llu: staging lines of slot %d inconsistent\n", (unsigned long long)cycle, j->slot);
        errors++;
    note_error();
      }
      j->block = a0;
      j->generation = g0;
      int nwords = (vertex_count(j->depth) + 10) / 11;
      int nlines = (nwords + 7) / 8;
      std::vector<std::tuple<int, uint8_t, int>> writes;
      if (chance(0.5)) {
        // Line-aligned transfers, some split in two
        for (int l = 0; l < nlines; l++) {
          uint8_t mask = 0;
          for (int w = 0; w < 8; w++) {
            if (l * 8 + w < nwords) mask |= 1 << w;
          }
          if (chance(0.3)) {
            uint8_t part = mask & static_cast<uint8_t>(pick(0, 255));
            if (part != 0 && part != mask) {
              writes.push_back({l, part, 0});
              mask &= ~part;
            }
          }
          writes.push_back({l, mask, 0});
        }
        if (chance(0.3)) {
          std::shuffle(writes.begin(), writes.end(), rng);
        }
      } else {
        // Windows of up to eight consecutive words that may straddle two lines
        int w0 = 0;
        while (w0 < nwords) {
          int n = std::min(pick(1, 8), nwords - w0);
          uint8_t mask = 0;
          for (int w = w0; w < w0 + n; w++) mask |= 1 << (w % 8);
          writes.push_back({w0 / 8, mask, w0 % 8});
          w0 += n;
        }
      }
      for (auto& w : writes) j->writes.push_back(w);
    }
  }
  if (cw_fire) {
    cw_presenting = false;
    if (cw_present_last) {
      for (auto it = jobs.begin(); it != jobs.end(); ++it) {
        if (it->slot == cw_job) {
          jobs.erase(it);
          break;
        }
      }
    }
  }
  if (isect_fire) check_beat();
}

void step(const Phase& p, bool& ea_valid, Hit& ea_hit, bool feed) {
  drive(p);
  top->ea_valid = ea_valid && !ea_hit.inv;
  top->ea_inv = ea_valid && ea_hit.inv;
  if (ea_valid && !ea_hit.inv) {
    top->ea_depth = ea_hit.depth;
    top->ea_row = ea_hit.row;
    top->ea_tag = ea_hit.tag;
    top->ea_subtri = ea_hit.subtri;
    top->ea_edges = ea_hit.edges;
    top->ea_base = ea_hit.base;
  }
  top->clk = 0;
  top->eval();

  bool front_run = !(top->freeze & 1) && !top->front_hold;
  bool l1_req_fire = top->l1_req_valid && top->l1_req_ready;
  bool l1_rsp_fire = top->l1_rsp_valid && top->l1_rsp_ready;
  bool dec_fire = top->dec_start_valid && top->dec_start_ready;
  bool stg_rd_fire = top->stg_rd_valid && top->stg_rd_ready;
  bool stg_rsp_fire = top->stg_rsp_valid && top->stg_rsp_ready;
  bool cw_fire = top->cw_valid && top->cw_ready;
  if (top->cw_valid && !cw_fire && !(top->freeze & 0x40)) {
    cw_wait++;
    if (cw_wait > 2) {
      printf("ERROR cycle %llu: cache write waited %d unfrozen cycles\n", (unsigned long long)cycle, cw_wait);
      errors++;
      note_error();
    }
  }
  if (cw_fire) cw_wait = 0;
  bool isect_fire = top->isect_valid && top->isect_ready;
  if ((top->freeze & 0x08) && (dec_fire || stg_rd_fire || stg_rsp_fire || cw_fire)) {
    printf("ERROR cycle %llu: decoder-side transfer in a frozen cycle\n", (unsigned long long)cycle);
    errors++;
    note_error();
  }
  bool inv_fire = top->inv_apply;
  if (inv_fire != inv_expected) {
    printf("ERROR cycle %llu: inv_apply %d, %s\n", (unsigned long long)cycle, inv_fire ? 1 : 0,
           inv_expected ? "token applied in the last cycle" : "no token applied in the last cycle");
    errors++;
    note_error();
  }
  inv_expected = front_run && token_in_probe;
  if (front_run) token_in_probe = ea_valid && ea_hit.inv;
  int dec_slot = top->dec_start_slot;
  int dec_depth = top->dec_start_depth;
  int dec_edges = top->dec_start_edges;
  int req_id = top->l1_req_id;
  uint64_t req_addr = top->l1_req_addr;
  if (isect_fire) {
    uint16_t tag = static_cast<uint16_t>(get_bits(top->isect_data, 0, 16));
    auto w = isolated_watch.find(tag);
    if (w != isolated_watch.end()) {
      int latency = static_cast<int>(cycle - w->second);
      if (latency > max_latency) max_latency = latency;
      latency_checked++;
      isolated_watch.erase(w);
    }
  }

  int min_generation = applied_generation;
  for (int i = 0; i < 16; i++) {
    rsp_snapshot[i] = top->stg_rsp_data[i];
    beat_snapshot[i] = top->isect_data[i];
  }
  for (int i = 0; i < 8; i++) {
    if ((top->cover_points >> i) & 1) cover_count[i]++;
  }
  top->clk = 1;
  top->eval();
  after_edge(p, l1_req_fire, l1_rsp_fire, dec_fire, stg_rd_fire, stg_rsp_fire, cw_fire, isect_fire, inv_fire,
             dec_slot, dec_depth, dec_edges, req_id, req_addr);

  if (front_run) {
    if (ea_valid && ea_hit.inv) {
      inv_pending = false;
      applied_generation = ea_hit.inv_generation;
    } else if (ea_valid) {
      ea_hit.consumed = cycle;
      ea_hit.min_generation = min_generation;
      outstanding[ea_hit.tag] = ea_hit;
      consumed_total++;
      if (p.isolated) isolated_watch[ea_hit.tag] = cycle;
    }
    ea_valid = false;
    if (feed && !pending_hits.empty()) {
      ea_valid = true;
      ea_hit = pending_hits.front();
      pending_hits.pop_front();
    }
  }
  cycle++;
}

// Reset in mid-traffic: everything in flight is dropped, and L1 forgets its requests as the block's L1 side does
void reset() {
  top->rst_n = 0;
  top->ea_valid = 0;
  top->l1_rsp_valid = 0;
  top->cw_valid = 0;
  top->stg_rd_valid = 0;
  top->ea_inv = 0;
  for (int i = 0; i < 16; i++) {
    top->clk = 0;
    top->eval();
    if (top->isect_valid || top->l1_req_valid || top->l1_rsp_ready) {
      printf("ERROR cycle %llu: port handshake active in reset\n", (unsigned long long)cycle);
      errors++;
      note_error();
    }
    top->clk = 1;
    top->eval();
    cycle++;
  }
  top->rst_n = 1;
  outstanding.clear();
  pending_hits.clear();
  requests.clear();
  jobs.clear();
  stg_reads.clear();
  isolated_watch.clear();
  l1_presenting = false;
  cw_presenting = false;
  cw_wait = 0;
  stg_presenting = false;
  inv_pending = false;
  token_in_probe = false;
  inv_expected = false;
  applied_generation = generation;
  current_base = 0;
}

bool run_phase(const Phase& p, bool& ea_valid, Hit& ea_hit) {
  uint64_t start = cycle;
  uint64_t start_consumed = consumed_total;
  int generated = 0;
  uint64_t last_progress = cycle;
  uint64_t last_returned = hits_returned;
  while (generated < p.hits || !pending_hits.empty() || ea_valid || !outstanding.empty() || inv_pending) {
    if (generated < p.hits && pending_hits.size() < 4) {
      bool quiet = p.isolated && (!outstanding.empty() || ea_valid || (cycle % 24) != 0);
      if (!quiet && chance(p.hit_rate)) {
        if (chance(p.base_change)) current_base += 0x1000;
        if (chance(p.invalidate) && !inv_pending) {
          inv_pending = true;
          generation++;
          Hit token;
          token.inv = true;
          token.inv_generation = generation;
          pending_hits.push_back(token);
        }
        pending_hits.push_back(make_hit(p));
        generated++;
      }
    }
    if (chance(p.reset_rate)) {
      reset();
      ea_valid = false;
      resets_done++;
      last_progress = cycle;
      continue;
    }
    step(p, ea_valid, ea_hit, true);
    if (hits_returned != last_returned) {
      last_returned = hits_returned;
      last_progress = cycle;
    }
    if (cycle - last_progress > 5000) {
      printf("ERROR phase %s: no progress for 5000 cycles, %zu hits outstanding\n", p.name.c_str(),
             outstanding.size());
      errors++;
    note_error();
      return false;
    }
  }
  uint64_t cycles = cycle - start;
  printf("phase %-10s hits %6d cycles %8llu hits/cycle %.3f\n", p.name.c_str(), p.hits, (unsigned long long)cycles,
         static_cast<double>(consumed_total - start_consumed) / static_cast<double>(cycles));
  return true;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  uint64_t seed = 1;
  for (int i = 1; i < argc; i++) {
    if (std::string(argv[i]).rfind("+seed=", 0) == 0) seed = std::stoull(std::string(argv[i]).substr(6));
  }
  rng.seed(seed);
  top = new Vtb_control;
  top->clk = 0;
  top->ea_valid = 0;
  top->ea_inv = 0;
  top->isect_ready = 0;
  top->l1_req_ready = 0;
  top->l1_rsp_valid = 0;
  top->dec_start_ready = 0;
  top->stg_rd_valid = 0;
  top->stg_rsp_ready = 0;
  top->cw_valid = 0;
  top->rst_n = 1;
  top->eval();
  reset();

  bool ea_valid = false;
  Hit ea_hit;
  // name, hits, pool, pool size, hit rate, isect ready, l1 req ready, l1 latency, dec ready, cw rate, inv, base,
  // isolated
  std::vector<Phase> phases = {
      {"warm", 300, 0, 24, 1.0, 1.0, 1.0, 30, 1.0, 1.0, 0.0, 0.0, false, 0.0},
      {"isolated", 40, 0, 24, 1.0, 1.0, 1.0, 30, 1.0, 1.0, 0.0, 0.0, true, 0.0},
      {"cached", 4000, 0, 24, 1.0, 1.0, 1.0, 30, 1.0, 1.0, 0.0, 0.0, false, 0.0},
      {"stalls", 4000, 0, 24, 1.0, 0.5, 0.7, 40, 0.7, 0.7, 0.0, 0.0, false, 0.0},
      {"mixed", 4000, 1, 40, 1.0, 0.8, 0.8, 40, 0.9, 0.9, 0.0, 0.0, false, 0.0},
      {"thrash", 4000, 2, 200, 1.0, 0.6, 0.5, 60, 0.8, 0.8, 0.0, 0.0, false, 0.0},
      {"invalid", 4000, 3, 40, 0.8, 0.7, 0.8, 40, 0.9, 0.9, 0.01, 0.005, false, 0.0},
      {"burst", 3000, 4, 60, 1.0, 0.2, 0.3, 80, 0.5, 0.5, 0.005, 0.0, false, 0.0},
      {"reset", 3000, 5, 50, 1.0, 0.6, 0.6, 40, 0.8, 0.8, 0.005, 0.002, false, 0.003},
      {"after", 500, 5, 50, 1.0, 1.0, 1.0, 40, 1.0, 1.0, 0.0, 0.0, false, 0.0},
  };
  for (const auto& p : phases) {
    if (!run_phase(p, ea_valid, ea_hit)) break;
  }
  // Every lock must be released once the traffic has drained
  Phase idle = phases.back();
  idle.hits = 0;
  for (int i = 0; i < 64; i++) step(idle, ea_valid, ea_hit, false);
  if (top->free_slots != 0xffffffffU) {
    printf("ERROR: slots still locked or filling after the traffic drained: free %08x\n", top->free_slots);
    errors++;
  }
  if (resets_done == 0) {
    printf("ERROR: no reset in mid-traffic\n");
    errors++;
  }
  printf("resets in mid-traffic %d\n", resets_done);
  printf("returned %llu hits, largest isolated tag-stage-to-port latency %d cycles over %d hits\n",
         (unsigned long long)hits_returned, max_latency, latency_checked);
  for (int i = 0; i < 8; i++) {
    printf("cover %-26s %8llu cycles\n", cover_name[i], (unsigned long long)cover_count[i]);
    if (cover_count[i] == 0) {
      printf("ERROR: %s never seen\n", cover_name[i]);
      errors++;
    }
  }
  if (max_latency > 9) {
    printf("ERROR: isolated cached hit took %d cycles from the tag stage, 9 expected\n", max_latency);
    errors++;
  }
  if (errors == 0 && latency_checked == 0) {
    printf("ERROR: no latency sample\n");
    errors++;
    note_error();
  }
  top->final();
  delete top;
  printf("%s (%d errors)\n", errors ? "FAIL" : "PASS", errors);
  return errors ? 1 : 0;
}
