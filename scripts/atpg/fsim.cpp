// Three-valued logic and stuck-at fault simulation of the test-mode model.
// Values are two words a node, one bit a pattern (or a machine): ONE holds the
// bits known to be 1, ZERO those known to be 0, and neither means unknown.
// A gate's output is known exactly when one of its function's prime
// implicants (or its complement's) is satisfied by known inputs.

#include <algorithm>
#include <atomic>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <map>
#include <queue>
#include <sstream>
#include <string>
#include <thread>
#include <vector>

using u64 = uint64_t;

enum Kind { PI = 0, PPI = 1, CONST0 = 2, CONST1 = 3, UNKNOWN = 4, LOGIC = 5 };

struct Cube {
  uint8_t care;
  uint8_t value;
};

struct Function {
  std::vector<Cube> on;
  std::vector<Cube> off;
};

struct Model {
  std::vector<int> kind;
  std::vector<int> in_begin, in_count;
  std::vector<int> inputs;
  std::vector<int> function;
  std::vector<Function> functions;
  std::vector<int> fanout_begin, fanout_count, fanouts;
  std::vector<int> pis, ppis, pos, ppos;
  std::vector<std::string> pi_names, po_names;
  std::vector<char> is_po, is_ppo;
  int capture_clock = -1;
  int gates = 0;
};

static void fail(const std::string &message) {
  std::cerr << "fsim: " << message << "\n";
  std::exit(2);
}

// prime implicants of a function of k <= 6 inputs, by growing cubes
static std::vector<Cube> primes(u64 table, int k) {
  int rows = 1 << k;
  std::vector<Cube> implicants;
  for (int care = 0; care < rows; care++) {
    for (int value = 0; value < rows; value++) {
      if (value & ~care) continue;
      bool ok = true;
      for (int row = 0; row < rows && ok; row++) {
        if ((row & care) == value && !((table >> row) & 1)) ok = false;
      }
      if (ok) implicants.push_back({(uint8_t)care, (uint8_t)value});
    }
  }
  std::vector<Cube> result;
  for (auto &a : implicants) {
    bool dominated = false;
    for (auto &b : implicants) {
      if (&a == &b) continue;
      // b covers a if b's care is a subset of a's and values agree there
      if ((b.care & a.care) == b.care && (a.value & b.care) == b.value && b.care != a.care) {
        dominated = true;
        break;
      }
    }
    if (!dominated) result.push_back(a);
  }
  return result;
}

static Model read_model(const char *path) {
  std::ifstream file(path);
  if (!file) fail(std::string("cannot read ") + path);
  Model m;
  std::string word;
  std::map<std::pair<int, u64>, int> function_index;
  std::vector<std::vector<int>> fan;
  while (file >> word) {
    if (word == "G") {
      int id, kind, k;
      file >> id >> kind >> k;
      if (id != m.gates) fail("gates out of order");
      m.kind.push_back(kind);
      m.in_begin.push_back((int)m.inputs.size());
      m.in_count.push_back(k);
      for (int i = 0; i < k; i++) {
        int g;
        file >> g;
        if (g >= id) fail("gate " + std::to_string(id) + " reads a later gate");
        m.inputs.push_back(g);
      }
      std::string hex;
      file >> hex;
      u64 table = std::stoull(hex, nullptr, 16);
      int f = -1;
      if (kind == LOGIC) {
        if (k > 6) fail("gate with more than six inputs");
        auto key = std::make_pair(k, table);
        auto it = function_index.find(key);
        if (it == function_index.end()) {
          Function fn;
          u64 mask = (k == 6) ? ~0ULL : ((1ULL << (1 << k)) - 1);
          fn.on = primes(table & mask, k);
          fn.off = primes(~table & mask, k);
          f = (int)m.functions.size();
          m.functions.push_back(fn);
          function_index[key] = f;
        } else {
          f = it->second;
        }
      }
      m.function.push_back(f);
      m.gates++;
    } else if (word == "PI") {
      int g;
      std::string name;
      file >> g >> name;
      m.pis.push_back(g);
      m.pi_names.push_back(name);
      if (name == "__capture_clock") m.capture_clock = (int)m.pis.size() - 1;
    } else if (word == "PPI") {
      int g, cell;
      file >> g >> cell;
      if (cell != (int)m.ppis.size()) fail("cells out of order");
      m.ppis.push_back(g);
    } else if (word == "PO") {
      int g;
      std::string name;
      file >> g >> name;
      m.pos.push_back(g);
      m.po_names.push_back(name);
    } else if (word == "PPO") {
      int g, cell;
      file >> g >> cell;
      m.ppos.push_back(g);
    } else {
      fail("unknown record " + word);
    }
  }
  if (m.capture_clock < 0) fail("no capture clock input");
  if (m.ppos.size() != m.ppis.size()) fail("cells without next state");
  fan.assign(m.gates, {});
  for (int g = 0; g < m.gates; g++)
    for (int i = 0; i < m.in_count[g]; i++) fan[m.inputs[m.in_begin[g] + i]].push_back(g);
  for (int g = 0; g < m.gates; g++) {
    std::sort(fan[g].begin(), fan[g].end());
    fan[g].erase(std::unique(fan[g].begin(), fan[g].end()), fan[g].end());
    m.fanout_begin.push_back((int)m.fanouts.size());
    m.fanout_count.push_back((int)fan[g].size());
    for (int f : fan[g]) m.fanouts.push_back(f);
  }
  m.is_po.assign(m.gates, 0);
  m.is_ppo.assign(m.gates, 0);
  for (int g : m.pos) m.is_po[g] = 1;
  for (int g : m.ppos) m.is_ppo[g] = 1;
  return m;
}

static inline void evaluate(const Function &fn, const u64 *one, const u64 *zero, u64 &out_one, u64 &out_zero) {
  u64 o = 0, z = 0;
  for (const Cube &c : fn.on) {
    u64 term = ~0ULL;
    for (int i = 0; i < 6; i++) {
      if (!((c.care >> i) & 1)) continue;
      term &= ((c.value >> i) & 1) ? one[i] : zero[i];
    }
    o |= term;
  }
  for (const Cube &c : fn.off) {
    u64 term = ~0ULL;
    for (int i = 0; i < 6; i++) {
      if (!((c.care >> i) & 1)) continue;
      term &= ((c.value >> i) & 1) ? one[i] : zero[i];
    }
    z |= term;
  }
  out_one = o;
  out_zero = z;
}

struct Pattern {
  std::string pi;
  std::string ppi;
};

static std::vector<Pattern> read_patterns(const char *path, const Model &m) {
  std::ifstream file(path);
  if (!file) fail(std::string("cannot read ") + path);
  std::vector<Pattern> patterns;
  Pattern p;
  while (file >> p.pi >> p.ppi) {
    if (p.pi.size() != m.pis.size() || p.ppi.size() != m.ppis.size()) fail("pattern width");
    patterns.push_back(p);
  }
  return patterns;
}

// one block of up to 64 patterns, good machine
struct Block {
  std::vector<u64> one, zero;
  u64 used = 0;
  u64 capture = 0;
};

static void simulate_block(const Model &m, const std::vector<Pattern> &patterns, size_t first, Block &b) {
  b.one.assign(m.gates, 0);
  b.zero.assign(m.gates, 0);
  size_t count = std::min<size_t>(64, patterns.size() - first);
  b.used = (count == 64) ? ~0ULL : ((1ULL << count) - 1);
  for (size_t i = 0; i < m.pis.size(); i++) {
    u64 o = 0;
    for (size_t k = 0; k < count; k++)
      if (patterns[first + k].pi[i] == '1') o |= 1ULL << k;
    b.one[m.pis[i]] = o;
    b.zero[m.pis[i]] = ~o & b.used;
    if ((int)i == m.capture_clock) b.capture = o;
  }
  for (size_t i = 0; i < m.ppis.size(); i++) {
    u64 o = 0;
    for (size_t k = 0; k < count; k++)
      if (patterns[first + k].ppi[i] == '1') o |= 1ULL << k;
    b.one[m.ppis[i]] = o;
    b.zero[m.ppis[i]] = ~o & b.used;
  }
  u64 in_one[6], in_zero[6];
  for (int g = 0; g < m.gates; g++) {
    switch (m.kind[g]) {
      case CONST0: b.zero[g] = b.used; break;
      case CONST1: b.one[g] = b.used; break;
      case LOGIC: {
        int k = m.in_count[g];
        for (int i = 0; i < k; i++) {
          int s = m.inputs[m.in_begin[g] + i];
          in_one[i] = b.one[s];
          in_zero[i] = b.zero[s];
        }
        evaluate(m.functions[m.function[g]], in_one, in_zero, b.one[g], b.zero[g]);
        b.one[g] &= b.used;
        b.zero[g] &= b.used;
        break;
      }
      default: break;
    }
  }
}

static char value_char(const Block &b, int g, int k) {
  if ((b.one[g] >> k) & 1) return '1';
  if ((b.zero[g] >> k) & 1) return '0';
  return 'X';
}

static int command_good(int argc, char **argv) {
  if (argc != 5) fail("usage: fsim good MODEL PATTERNS OUT");
  Model m = read_model(argv[2]);
  auto patterns = read_patterns(argv[3], m);
  FILE *out = std::fopen(argv[4], "w");
  if (!out) fail("cannot write output");
  Block b;
  for (size_t first = 0; first < patterns.size(); first += 64) {
    simulate_block(m, patterns, first, b);
    size_t count = std::min<size_t>(64, patterns.size() - first);
    std::string po(m.pos.size(), 'X'), ppo(m.ppos.size(), 'X');
    for (size_t k = 0; k < count; k++) {
      for (size_t i = 0; i < m.pos.size(); i++) po[i] = value_char(b, m.pos[i], (int)k);
      for (size_t i = 0; i < m.ppos.size(); i++) ppo[i] = value_char(b, m.ppos[i], (int)k);
      std::fprintf(out, "%s %s\n", po.c_str(), ppo.c_str());
    }
  }
  std::fclose(out);
  return 0;
}

struct Fault {
  int id;
  std::vector<std::pair<int, int>> targets;  // (gate, pin); pin -1 is the output
  int value;
  std::vector<int> frozen;                   // cells that lose their clock
};

static std::vector<Fault> read_faults(const char *path) {
  std::ifstream file(path);
  if (!file) fail(std::string("cannot read ") + path);
  std::vector<Fault> faults;
  std::string line;
  while (std::getline(file, line)) {
    if (line.empty()) continue;
    std::istringstream s(line);
    Fault f;
    std::string tag;
    s >> tag >> f.id;
    if (tag == "S") {
      int n;
      s >> n;
      for (int i = 0; i < n; i++) {
        int g, p;
        s >> g >> p;
        f.targets.push_back({g, p});
      }
      s >> f.value;
    } else if (tag == "F") {
      int n;
      s >> n;
      f.value = -1;
      for (int i = 0; i < n; i++) {
        int c;
        s >> c;
        f.frozen.push_back(c);
      }
    } else {
      fail("bad fault line: " + line);
    }
    if (s.fail()) fail("bad fault line: " + line);
    faults.push_back(f);
  }
  return faults;
}

// event-driven propagation of one fault through one block
struct Scratch {
  std::vector<u64> one, zero;
  std::vector<int> stamp;
  std::vector<int> queued;
  int epoch = 0;
  std::priority_queue<int, std::vector<int>, std::greater<int>> heap;
  explicit Scratch(int gates) : one(gates), zero(gates), stamp(gates, 0), queued(gates, 0) {}
};

static u64 propagate(const Model &m, const Block &b, const Fault &f, Scratch &s) {
  s.epoch++;
  u64 forced_one = f.value ? b.used : 0;
  u64 forced_zero = f.value ? 0 : b.used;
  u64 detected = 0;
  auto observe = [&](int g) {
    u64 diff = (b.one[g] & s.zero[g]) | (b.zero[g] & s.one[g]);
    if (m.is_ppo[g]) detected |= diff;
    if (m.is_po[g]) detected |= diff & b.capture;
  };
  auto schedule = [&](int g) {
    for (int i = 0; i < m.fanout_count[g]; i++) {
      int t = m.fanouts[m.fanout_begin[g] + i];
      if (s.queued[t] != s.epoch) {
        s.queued[t] = s.epoch;
        s.heap.push(t);
      }
    }
  };
  u64 in_one[6], in_zero[6];
  auto eval_faulty = [&](int g, int stuck_pin, u64 &o, u64 &z) {
    int k = m.in_count[g];
    for (int i = 0; i < k; i++) {
      int src = m.inputs[m.in_begin[g] + i];
      if (i == stuck_pin) {
        in_one[i] = forced_one;
        in_zero[i] = forced_zero;
      } else if (s.stamp[src] == s.epoch) {
        in_one[i] = s.one[src];
        in_zero[i] = s.zero[src];
      } else {
        in_one[i] = b.one[src];
        in_zero[i] = b.zero[src];
      }
    }
    evaluate(m.functions[m.function[g]], in_one, in_zero, o, z);
    o &= b.used;
    z &= b.used;
  };
  // the faulty gates themselves, with their stuck pins
  std::vector<std::pair<int, int>> sites = f.targets;
  std::sort(sites.begin(), sites.end());
  for (auto &t : sites) {
    int g = t.first;
    u64 o, z;
    if (t.second < 0) {
      o = forced_one;
      z = forced_zero;
    } else {
      eval_faulty(g, t.second, o, z);
    }
    if (o == b.one[g] && z == b.zero[g]) continue;
    s.one[g] = o;
    s.zero[g] = z;
    s.stamp[g] = s.epoch;
    observe(g);
    schedule(g);
  }
  while (!s.heap.empty()) {
    int g = s.heap.top();
    s.heap.pop();
    int stuck_pin = -1;
    bool forced_output = false;
    for (auto &t : sites)
      if (t.first == g) {
        if (t.second < 0) forced_output = true;
        else stuck_pin = t.second;
      }
    if (forced_output) continue;  // a stuck output keeps its value
    u64 o, z;
    eval_faulty(g, stuck_pin, o, z);
    if (o == b.one[g] && z == b.zero[g]) {
      if (s.stamp[g] == s.epoch) s.stamp[g] = 0;
      continue;
    }
    s.one[g] = o;
    s.zero[g] = z;
    s.stamp[g] = s.epoch;
    observe(g);
    schedule(g);
  }
  return detected;
}

static int run_fault(const char *model_path, const char *pattern_path, const char *fault_path, const char *out_path,
                     int threads) {
  Model m = read_model(model_path);
  auto patterns = read_patterns(pattern_path, m);
  auto faults = read_faults(fault_path);
  std::vector<long> first(faults.size(), -1);
  std::vector<char> active(faults.size(), 0);
  for (size_t i = 0; i < faults.size(); i++) active[i] = faults[i].frozen.empty() && faults[i].value >= 0;
  Block b;
  std::vector<Scratch> scratch;
  for (int t = 0; t < threads; t++) scratch.emplace_back(m.gates);
  for (size_t start = 0; start < patterns.size(); start += 64) {
    simulate_block(m, patterns, start, b);
    std::atomic<size_t> next(0);
    auto work = [&](int t) {
      for (;;) {
        size_t i = next.fetch_add(64);
        if (i >= faults.size()) break;
        size_t end = std::min(faults.size(), i + 64);
        for (size_t j = i; j < end; j++) {
          if (!active[j]) continue;
          u64 d = propagate(m, b, faults[j], scratch[t]);
          if (d) {
            first[j] = (long)start + __builtin_ctzll(d);
            active[j] = 0;
          }
        }
      }
    };
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; t++) pool.emplace_back(work, t);
    for (auto &th : pool) th.join();
  }
  FILE *out = std::fopen(out_path, "w");
  if (!out) fail("cannot write output");
  for (size_t i = 0; i < faults.size(); i++) std::fprintf(out, "%d %ld\n", faults[i].id, first[i]);
  std::fclose(out);
  return 0;
}

// Sequential simulation of a serial shift stream, one machine a bit: bit 0 is
// the good machine, bits 1..63 carry one fault each.
struct Stream {
  std::vector<std::string> pi;        // per cycle
  std::vector<std::string> compare;   // per cycle, one char per output: 1 compared, 0 not
  std::string init;                   // cell values at power-up: 0, 1 or X
  size_t inject_from = 0;             // first cycle with the fault present
};

static Stream read_stream(const char *path, const Model &m) {
  std::ifstream file(path);
  if (!file) fail(std::string("cannot read ") + path);
  Stream s;
  std::string tag;
  while (file >> tag) {
    if (tag == "init") {
      file >> s.init;
    } else if (tag == "inject_from") {
      file >> s.inject_from;
    } else if (tag == "cycle") {
      std::string pi, compare;
      file >> pi >> compare;
      if (pi.size() != m.pis.size() || compare.size() != m.pos.size()) fail("stream width");
      s.pi.push_back(pi);
      s.compare.push_back(compare);
    } else {
      fail("bad stream record " + tag);
    }
  }
  if (s.init.size() != m.ppis.size()) fail("stream init width");
  return s;
}

static int run_flush(const char *model_path, const char *stream_path, const char *fault_path, const char *out_path,
                     int threads) {
  Model m = read_model(model_path);
  Stream stream = read_stream(stream_path, m);
  auto faults = read_faults(fault_path);
  std::vector<long> first(faults.size(), -1);
  size_t groups = 0;
  std::atomic<size_t> next(0);

  // In shift mode every cell takes its scan input, so only the cones of the
  // scan inputs and enables, the clears and the clock enables matter; the
  // rest stays unknown. A cell whose scan enable a fault can lower also needs
  // the cone of its data input.
  std::vector<int> mux_of_cell(m.ppis.size()), cell_of_mux(m.gates, -1);
  for (size_t c = 0; c < m.ppos.size(); c++) {
    int next_gate = m.ppos[c];
    int mux = m.inputs[m.in_begin[next_gate]];
    mux_of_cell[c] = mux;
    cell_of_mux[mux] = (int)c;
  }
  auto cone = [&](std::vector<char> &mark, std::vector<int> roots) {
    while (!roots.empty()) {
      int g = roots.back();
      roots.pop_back();
      if (mark[g]) continue;
      mark[g] = 1;
      for (int i = 0; i < m.in_count[g]; i++) roots.push_back(m.inputs[m.in_begin[g] + i]);
    }
  };
  std::vector<char> base(m.gates, 0), enable_gate(m.gates, 0);
  {
    std::vector<int> roots;
    for (size_t c = 0; c < m.ppos.size(); c++) {
      int next_gate = m.ppos[c];
      base[next_gate] = 1;
      base[mux_of_cell[c]] = 1;
      int b = m.in_begin[mux_of_cell[c]];
      roots.push_back(m.inputs[b + 1]);
      roots.push_back(m.inputs[b + 2]);
      int n = m.in_begin[next_gate];
      roots.push_back(m.inputs[n + 1]);
      roots.push_back(m.inputs[n + 3]);
      roots.push_back(m.inputs[n + 4]);
      // clock enables: the upstream enable and the gate's scan enable
      std::vector<int> enables = {m.inputs[n + 2]};
      while (!enables.empty()) {
        int e = enables.back();
        enables.pop_back();
        if (base[e]) continue;
        base[e] = 1;
        if (m.kind[e] == LOGIC && m.in_count[e] == 3) {
          enable_gate[e] = 1;
          enables.push_back(m.inputs[m.in_begin[e]]);
          roots.push_back(m.inputs[m.in_begin[e] + 2]);
        }
      }
    }
    for (size_t i = 0; i < m.pos.size(); i++) {
      bool compared = false;
      for (auto &c : stream.compare)
        if (c[i] == '1') compared = true;
      if (compared) roots.push_back(m.pos[i]);
    }
    cone(base, roots);
  }
  // faults outside those cones cannot change the shift
  std::vector<size_t> active;
  for (size_t j = 0; j < faults.size(); j++) {
    bool relevant = !faults[j].frozen.empty();
    for (auto &t : faults[j].targets)
      if (base[t.first]) relevant = true;
    if (relevant) active.push_back(j);
  }
  groups = (active.size() + 62) / 63;
  // The cones that a fault brings into play in shift mode: the data input of
  // each cell whose scan enable it can lower, and the functional enable of
  // each clock gate whose scan enable it can lower.
  auto affected_cones = [&](const Fault &f, std::vector<int> &roots) {
    std::vector<int> stack;
    for (auto &t : f.targets) {
      if (cell_of_mux[t.first] >= 0 && t.second == 2) roots.push_back(m.inputs[m.in_begin[t.first]]);
      else if (enable_gate[t.first] && t.second == 2) roots.push_back(m.inputs[m.in_begin[t.first] + 1]);
      else stack.push_back(t.first);
    }
    std::map<int, char> visited;
    while (!stack.empty()) {
      int g = stack.back();
      stack.pop_back();
      if (visited.count(g)) continue;
      visited[g] = 1;
      for (int i = 0; i < m.fanout_count[g]; i++) {
        int t = m.fanouts[m.fanout_begin[g] + i];
        if (!base[t]) continue;
        if (cell_of_mux[t] >= 0) {
          int b = m.in_begin[t];
          if (m.inputs[b + 2] == g) roots.push_back(m.inputs[b]);
          continue;
        }
        if (enable_gate[t] && m.inputs[m.in_begin[t] + 2] == g) roots.push_back(m.inputs[m.in_begin[t] + 1]);
        stack.push_back(t);
      }
    }
  };
  auto work = [&]() {
    std::vector<u64> one(m.gates), zero(m.gates);
    std::vector<u64> state_one(m.ppis.size()), state_zero(m.ppis.size());
    std::vector<u64> frozen(m.ppis.size());
    // stuck pins of this group: per gate, list of (pin, mask, value)
    std::vector<std::vector<std::tuple<int, u64, int>>> stuck(m.gates);
    std::vector<int> touched;
    for (;;) {
      size_t group = next.fetch_add(1);
      if (group >= groups) break;
      size_t begin = group * 63, end = std::min(active.size(), begin + 63);
      for (int g : touched) stuck[g].clear();
      touched.clear();
      std::fill(frozen.begin(), frozen.end(), 0);
      std::vector<char> needed(base);
      {
        std::vector<int> roots;
        for (size_t j = begin; j < end; j++) affected_cones(faults[active[j]], roots);
        std::vector<char> extra(m.gates, 0);
        cone(extra, roots);
        for (int g = 0; g < m.gates; g++)
          if (extra[g]) needed[g] = 1;
      }
      std::vector<int> evaluate_list;
      for (int g = 0; g < m.gates; g++)
        if (needed[g] && m.kind[g] != PI && m.kind[g] != PPI) evaluate_list.push_back(g);
        else if (!needed[g]) {
          one[g] = 0;
          zero[g] = 0;
        }
      for (size_t j = begin; j < end; j++) {
        u64 bit = 1ULL << (j - begin + 1);
        for (auto &t : faults[active[j]].targets) {
          if (stuck[t.first].empty()) touched.push_back(t.first);
          stuck[t.first].push_back({t.second, bit, faults[active[j]].value});
        }
        for (int c : faults[active[j]].frozen) frozen[c] |= bit;
      }
      std::vector<int> stuck_only;
      for (int g : touched)
        if (m.kind[g] == PI || m.kind[g] == PPI) stuck_only.push_back(g);
      for (size_t c = 0; c < m.ppis.size(); c++) {
        char v = stream.init[c];
        state_one[c] = v == '1' ? ~0ULL : 0;
        state_zero[c] = v == '0' ? ~0ULL : 0;
      }
      u64 detected = 0;
      std::vector<long> when(64, -1);
      u64 in_one[6], in_zero[6];
      for (size_t cycle = 0; cycle < stream.pi.size(); cycle++) {
        const std::string &pi = stream.pi[cycle];
        bool present = cycle >= stream.inject_from;
        for (size_t i = 0; i < m.pis.size(); i++) {
          one[m.pis[i]] = pi[i] == '1' ? ~0ULL : 0;
          zero[m.pis[i]] = pi[i] == '1' ? 0 : ~0ULL;
        }
        for (size_t c = 0; c < m.ppis.size(); c++) {
          one[m.ppis[c]] = state_one[c];
          zero[m.ppis[c]] = state_zero[c];
        }
        for (int g : stuck_only) {
          if (!present) break;
          for (auto &t : stuck[g]) {
            if (std::get<0>(t) >= 0) continue;
            u64 mask = std::get<1>(t);
            if (std::get<2>(t)) {
              one[g] |= mask;
              zero[g] &= ~mask;
            } else {
              zero[g] |= mask;
              one[g] &= ~mask;
            }
          }
        }
        for (int g : evaluate_list) {
          int kind = m.kind[g];
          if (kind == CONST0) {
            one[g] = 0;
            zero[g] = ~0ULL;
          } else if (kind == CONST1) {
            one[g] = ~0ULL;
            zero[g] = 0;
          } else if (kind == UNKNOWN) {
            one[g] = 0;
            zero[g] = 0;
          } else if (kind == LOGIC) {
            int k = m.in_count[g];
            for (int i = 0; i < k; i++) {
              int src = m.inputs[m.in_begin[g] + i];
              in_one[i] = one[src];
              in_zero[i] = zero[src];
            }
            for (auto &t : stuck[g]) {
              int pin = std::get<0>(t);
              if (pin < 0 || !present) continue;
              u64 mask = std::get<1>(t);
              if (std::get<2>(t)) {
                in_one[pin] |= mask;
                in_zero[pin] &= ~mask;
              } else {
                in_zero[pin] |= mask;
                in_one[pin] &= ~mask;
              }
            }
            evaluate(m.functions[m.function[g]], in_one, in_zero, one[g], zero[g]);
          }
          for (auto &t : stuck[g]) {
            if (std::get<0>(t) >= 0 || !present) continue;
            u64 mask = std::get<1>(t);
            if (std::get<2>(t)) {
              one[g] |= mask;
              zero[g] &= ~mask;
            } else {
              zero[g] |= mask;
              one[g] &= ~mask;
            }
          }
        }
        // strobe before the clock edge
        const std::string &compare = stream.compare[cycle];
        for (size_t i = 0; i < m.pos.size(); i++) {
          if (compare[i] != '1') continue;
          int g = m.pos[i];
          u64 d = 0;
          if (one[g] & 1) d = zero[g];
          else if (zero[g] & 1) d = one[g];
          d &= ~1ULL & ~detected;
          while (d) {
            int bit = __builtin_ctzll(d);
            when[bit] = (long)cycle;
            d &= d - 1;
          }
          if (one[g] & 1) detected |= zero[g] & ~1ULL;
          else if (zero[g] & 1) detected |= one[g] & ~1ULL;
        }
        // a stopped clock holds its cells; clears and sets still reach them
        bool clocked = pi[m.capture_clock] == '1' && cycle >= stream.inject_from;
        for (size_t c = 0; c < m.ppis.size(); c++) {
          int g = m.ppos[c];
          u64 hold = clocked ? frozen[c] : 0;
          state_one[c] = (one[g] & ~hold) | (state_one[c] & hold);
          state_zero[c] = (zero[g] & ~hold) | (state_zero[c] & hold);
        }
        // a stuck Q pin is also what the next stage and the logic see
      }
      for (size_t j = begin; j < end; j++) first[active[j]] = when[j - begin + 1];
    }
  };
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; t++) pool.emplace_back(work);
  for (auto &th : pool) th.join();
  FILE *out = std::fopen(out_path, "w");
  if (!out) fail("cannot write output");
  for (size_t i = 0; i < faults.size(); i++) std::fprintf(out, "%d %ld\n", faults[i].id, first[i]);
  std::fclose(out);
  return 0;
}

// Faults whose only effect in shift mode runs down a chain are settled from
// the good machine's trace: the first cycle at which the faulty cell would
// take a different known value is the first difference between the two
// machines, and that bit then shifts unchanged to the scan output. Faults that
// this does not settle are written as -2, for the sequential simulation.
static int run_shiftcheck(const char *model_path, const char *stream_path, const char *fault_path,
                          const char *out_path) {
  Model m = read_model(model_path);
  Stream stream = read_stream(stream_path, m);
  auto faults = read_faults(fault_path);
  size_t cells = m.ppis.size(), cycles = stream.pi.size();
  std::vector<int> mux_of_cell(cells), cell_of_mux(m.gates, -1), cell_of_ppi(m.gates, -1);
  for (size_t c = 0; c < cells; c++) {
    mux_of_cell[c] = m.inputs[m.in_begin[m.ppos[c]]];
    cell_of_mux[mux_of_cell[c]] = (int)c;
    cell_of_ppi[m.ppis[c]] = (int)c;
  }
  // chain position of each cell and the scan output that reads the chain
  std::vector<int> chain_of(cells, -1), position(cells, 0), length_of(cells, 0), output_of(cells, -1);
  {
    std::vector<int> next_cell(cells, -1), has_previous(cells, 0);
    for (size_t c = 0; c < cells; c++) {
      int source = m.inputs[m.in_begin[mux_of_cell[c]] + 1];
      while (m.kind[source] == LOGIC && m.in_count[source] == 1 && cell_of_ppi[source] < 0)
        source = m.inputs[m.in_begin[source]];
      if (cell_of_ppi[source] >= 0) {
        next_cell[cell_of_ppi[source]] = (int)c;
        has_previous[c] = 1;
      }
    }
    int chain = 0;
    for (size_t c = 0; c < cells; c++) {
      if (has_previous[c]) continue;
      std::vector<int> order;
      for (int x = (int)c; x >= 0; x = next_cell[x]) order.push_back(x);
      int last = m.ppis[order.back()];
      int out = -1;
      for (size_t i = 0; i < m.pos.size(); i++) {
        int g = m.pos[i];
        if (m.po_names[i].rfind("scan_out", 0) != 0) continue;
        while (m.kind[g] == LOGIC && m.in_count[g] == 1 && cell_of_ppi[g] < 0) g = m.inputs[m.in_begin[g]];
        if (g == last) out = (int)i;
      }
      for (size_t k = 0; k < order.size(); k++) {
        chain_of[order[k]] = chain;
        position[order[k]] = (int)k;
        length_of[order[k]] = (int)order.size();
        output_of[order[k]] = out;
      }
      chain++;
    }
  }
  // cells whose outputs reach a scan enable, a clear, a set or a clock enable
  std::vector<char> control(m.gates, 0);
  {
    std::vector<int> roots;
    for (size_t c = 0; c < cells; c++) {
      roots.push_back(m.inputs[m.in_begin[mux_of_cell[c]] + 2]);
      int n = m.in_begin[m.ppos[c]];
      roots.push_back(m.inputs[n + 2]);
      roots.push_back(m.inputs[n + 3]);
      roots.push_back(m.inputs[n + 4]);
    }
    while (!roots.empty()) {
      int g = roots.back();
      roots.pop_back();
      if (control[g]) continue;
      control[g] = 1;
      for (int i = 0; i < m.in_count[g]; i++) roots.push_back(m.inputs[m.in_begin[g] + i]);
    }
  }
  // good machine, init 0 in bit 0 and init 1 in bit 1
  std::vector<u64> one(m.gates, 0), zero(m.gates, 0), state_one(cells), state_zero(cells);
  for (size_t c = 0; c < cells; c++) {
    state_one[c] = stream.init[c] == '1' ? 3 : 0;
    state_zero[c] = stream.init[c] == '0' ? 3 : 0;
  }
  // the first clocked cycle: before it the stream only clears and sets
  size_t first_clock = stream.inject_from;
  while (first_clock < cycles && stream.pi[first_clock][m.capture_clock] != '1') first_clock++;
  // per cycle and cell: Q, scan data, data, two bits a machine: 1 one, 2 zero
  std::vector<uint8_t> trace_q(cycles * cells), trace_scd(cycles * cells), trace_d(cycles * cells);
  auto code = [](u64 o, u64 z, int bit) -> uint8_t { return (uint8_t)((((o >> bit) & 1)) | (((z >> bit) & 1) << 1)); };
  u64 in_one[6], in_zero[6];
  for (size_t cycle = 0; cycle < cycles; cycle++) {
    const std::string &pi = stream.pi[cycle];
    for (size_t i = 0; i < m.pis.size(); i++) {
      one[m.pis[i]] = pi[i] == '1' ? 3 : 0;
      zero[m.pis[i]] = pi[i] == '1' ? 0 : 3;
    }
    for (size_t c = 0; c < cells; c++) {
      one[m.ppis[c]] = state_one[c];
      zero[m.ppis[c]] = state_zero[c];
    }
    for (int g = 0; g < m.gates; g++) {
      int kind = m.kind[g];
      if (kind == CONST0) { one[g] = 0; zero[g] = 3; }
      else if (kind == CONST1) { one[g] = 3; zero[g] = 0; }
      else if (kind == UNKNOWN) { one[g] = 0; zero[g] = 0; }
      else if (kind == LOGIC) {
        int k = m.in_count[g];
        for (int i = 0; i < k; i++) {
          int src = m.inputs[m.in_begin[g] + i];
          in_one[i] = one[src];
          in_zero[i] = zero[src];
        }
        evaluate(m.functions[m.function[g]], in_one, in_zero, one[g], zero[g]);
      }
    }
    for (size_t c = 0; c < cells; c++) {
      int b = m.in_begin[mux_of_cell[c]];
      int q = m.ppis[c], scd = m.inputs[b + 1], d = m.inputs[b];
      size_t at = cycle * cells + c;
      trace_q[at] = (uint8_t)(code(one[q], zero[q], 0) | (code(one[q], zero[q], 1) << 2));
      trace_scd[at] = (uint8_t)(code(one[scd], zero[scd], 0) | (code(one[scd], zero[scd], 1) << 2));
      trace_d[at] = (uint8_t)(code(one[d], zero[d], 0) | (code(one[d], zero[d], 1) << 2));
    }
    for (size_t c = 0; c < cells; c++) {
      state_one[c] = one[m.ppos[c]];
      state_zero[c] = zero[m.ppos[c]];
    }
  }
  auto value = [&](const std::vector<uint8_t> &trace, size_t cycle, int c, int machine) -> int {
    uint8_t v = (uint8_t)((trace[cycle * cells + c] >> (2 * machine)) & 3);
    return v == 1 ? 1 : v == 2 ? 0 : -1;
  };
  auto compared = [&](long cycle, int c) -> bool {
    if (cycle < 0 || cycle >= (long)cycles || output_of[c] < 0) return false;
    return stream.compare[cycle][output_of[c]] == '1';
  };
  std::vector<int> stamp(m.gates, 0);
  int stamp_epoch = 0;
  FILE *out = std::fopen(out_path, "w");
  if (!out) fail("cannot write output");
  for (auto &f : faults) {
    long verdict = -2;
    int kind = 0, cell = -1;  // 1 scan data, 2 scan enable low, 3 output, 4 frozen
    if (!f.frozen.empty()) {
      kind = 4;
    } else if (f.targets.size() == 1) {
      int g = f.targets[0].first, pin = f.targets[0].second;
      if (cell_of_mux[g] >= 0 && pin == 1) { kind = 1; cell = cell_of_mux[g]; }
      else if (cell_of_mux[g] >= 0 && pin == 2 && f.value == 0) { kind = 2; cell = cell_of_mux[g]; }
      else if (cell_of_ppi[g] >= 0 && pin < 0) { kind = 3; cell = cell_of_ppi[g]; }
    }
    if (kind >= 1 && kind <= 3 && (control[m.ppis[cell]] || chain_of[cell] < 0)) kind = 0;
    if (kind == 4) {
      // per chain, the frozen cell nearest the scan output decides
      std::map<int, int> last;
      bool unsafe = false;
      for (int c : f.frozen) {
        if (control[m.ppis[c]] || chain_of[c] < 0) unsafe = true;
        auto it = last.find(chain_of[c]);
        if (it == last.end() || position[c] > position[it->second]) last[chain_of[c]] = c;
      }
      if (unsafe) kind = 0;
      else {
        // the held value is unknown but constant, so the strobes that read the
        // cell must expect both values
        long both = -1;
        bool all = true;
        for (int machine = 0; machine < 2 && all; machine++) {
          long seen_zero = -1, seen_one = -1;
          for (auto &entry : last) {
            int c = entry.second;
            for (size_t t = stream.inject_from; t < cycles; t++) {
              int q = value(trace_q, t, c, machine);
              long arrival = (long)t + length_of[c] - 1 - position[c];
              if (q < 0 || !compared(arrival, c)) continue;
              if (q == 0 && seen_zero < 0) seen_zero = arrival;
              if (q == 1 && seen_one < 0) seen_one = arrival;
            }
          }
          if (seen_zero < 0 || seen_one < 0) all = false;
          else both = std::max(both, std::max(seen_zero, seen_one));
        }
        verdict = all ? both : -1;
      }
    }
    bool independent = false;
    if (kind == 2) {
      independent = true;
      stamp_epoch++;
      std::vector<int> stack = {m.inputs[m.in_begin[mux_of_cell[cell]]]};
      while (!stack.empty() && independent) {
        int g = stack.back();
        stack.pop_back();
        if (stamp[g] == stamp_epoch) continue;
        stamp[g] = stamp_epoch;
        int c = cell_of_ppi[g];
        if (c >= 0) {
          if (chain_of[c] == chain_of[cell] && position[c] >= position[cell]) independent = false;
          continue;
        }
        for (int i = 0; i < m.in_count[g]; i++) stack.push_back(m.inputs[m.in_begin[g] + i]);
      }
    }
    if (kind >= 1 && kind <= 3) {
      long both = -1;
      bool all = true, unsure = false;
      for (int machine = 0; machine < 2 && all && !unsure; machine++) {
        long found = -1;
        for (size_t t = first_clock; t < cycles && found < 0; t++) {
          if (kind == 1) {
            int scd = value(trace_scd, t, cell, machine);
            long arrival = (long)t + length_of[cell] - position[cell];
            if (scd >= 0 && scd != f.value && compared(arrival, cell)) found = arrival;
          } else if (kind == 3) {
            int q = value(trace_q, t, cell, machine);
            long arrival = (long)t + length_of[cell] - 1 - position[cell];
            if (q >= 0 && q != f.value && compared(arrival, cell)) found = arrival;
          } else if (independent) {
            // the data input reads no cell that the fault can change
            int scd = value(trace_scd, t, cell, machine), d = value(trace_d, t, cell, machine);
            long arrival = (long)t + length_of[cell] - position[cell];
            if (scd >= 0 && d >= 0 && d != scd && compared(arrival, cell)) found = arrival;
          } else {
            int scd = value(trace_scd, t, cell, machine), d = value(trace_d, t, cell, machine);
            if (scd >= 0 && d == scd) continue;
            long arrival = (long)t + length_of[cell] - position[cell];
            if (scd >= 0 && d >= 0 && compared(arrival, cell)) found = arrival;
            else unsure = true;
            break;
          }
        }
        if (found < 0) all = false;
        else both = std::max(both, found);
      }
      if (unsure) verdict = -2;
      else if (kind == 2 && !all && !independent) verdict = -2;
      else verdict = all ? both : -1;
      if (kind == 2 && !independent) {
        // simulate the data cone with the chain below the cell taken from the
        // faulty cell's own history
        std::vector<int> cone;
        stamp_epoch++;
        std::vector<int> stack = {m.inputs[m.in_begin[mux_of_cell[cell]]]};
        while (!stack.empty()) {
          int g = stack.back();
          stack.pop_back();
          if (stamp[g] == stamp_epoch) continue;
          stamp[g] = stamp_epoch;
          cone.push_back(g);
          if (m.kind[g] != LOGIC) continue;
          for (int i = 0; i < m.in_count[g]; i++) stack.push_back(m.inputs[m.in_begin[g] + i]);
        }
        std::sort(cone.begin(), cone.end());
        int d_gate = m.inputs[m.in_begin[mux_of_cell[cell]]];
        int p = position[cell], length = length_of[cell];
        int last = -1;
        for (size_t c = 0; c < cells; c++)
          if (chain_of[c] == chain_of[cell] && position[c] == length - 1) last = (int)c;
        long both = -1;
        bool all = true;
        for (int machine = 0; machine < 2 && all; machine++) {
          std::vector<int> history(cycles + 1, -1);  // faulty Q of the cell, 1, 0 or -1
          for (size_t t = 0; t <= first_clock && t < cycles; t++) history[t] = value(trace_q, t, cell, machine);
          long found = -1;
          auto leaf = [&](int g, size_t t, int &v) {
            int c = cell_of_ppi[g];
            if (c >= 0 && chain_of[c] == chain_of[cell] && position[c] >= p) {
              long back = (long)t - (position[c] - p);
              v = back >= (long)first_clock ? history[back] : value(trace_q, t, c, machine);
              return true;
            }
            if (c >= 0) {
              v = value(trace_q, t, c, machine);
              return true;
            }
            return false;
          };
          for (size_t t = first_clock; t < cycles; t++) {
            const std::string &pi = stream.pi[t];
            for (int g : cone) {
              int v;
              u64 o = 0, z = 0;
              if (leaf(g, t, v)) {
                o = v == 1;
                z = v == 0;
              } else if (m.kind[g] == PI) {
                size_t i = std::find(m.pis.begin(), m.pis.end(), g) - m.pis.begin();
                o = pi[i] == '1';
                z = pi[i] != '1';
              } else if (m.kind[g] == CONST0) {
                z = 1;
              } else if (m.kind[g] == CONST1) {
                o = 1;
              } else if (m.kind[g] == LOGIC) {
                int k = m.in_count[g];
                for (int i = 0; i < k; i++) {
                  int src = m.inputs[m.in_begin[g] + i];
                  in_one[i] = one[src];
                  in_zero[i] = zero[src];
                }
                evaluate(m.functions[m.function[g]], in_one, in_zero, o, z);
                o &= 1;
                z &= 1;
              }
              one[g] = o;
              zero[g] = z;
            }
            history[t + 1] = one[d_gate] ? 1 : zero[d_gate] ? 0 : -1;
            // what the scan output shows at this cycle
            long back = (long)t - (length - 1 - p);
            if (back < (long)first_clock) continue;
            int faulty = history[back];
            int good = value(trace_q, t, last, machine);
            if (good >= 0 && faulty >= 0 && good != faulty && compared((long)t, last)) {
              found = (long)t;
              break;
            }
          }
          if (found < 0) all = false;
          else both = std::max(both, found);
        }
        verdict = all ? both : -1;
      }
    }
    std::fprintf(out, "%d %ld\n", f.id, verdict);
  }
  std::fclose(out);
  return 0;
}

// Fewer care bits for each test cube: lane k of a 64-lane simulation leaves
// the first k remaining care bits unknown, and the longest prefix that still
// detects the fault is dropped from the cube.
static int run_relax(const char *model_path, const char *cube_path, const char *fault_path, const char *out_path,
                     int threads, const char *keep_list) {
  Model m = read_model(model_path);
  auto faults = read_faults(fault_path);
  std::map<int, size_t> fault_of;
  for (size_t i = 0; i < faults.size(); i++) fault_of[faults[i].id] = i;
  std::vector<char> keep(m.pis.size(), 0);
  {
    std::istringstream names(keep_list);
    std::string name;
    while (std::getline(names, name, ',')) {
      for (size_t i = 0; i < m.pi_names.size(); i++)
        if (m.pi_names[i] == name) keep[i] = 1;
    }
  }
  std::ifstream file(cube_path);
  if (!file) fail(std::string("cannot read ") + cube_path);
  struct Job {
    int id;
    std::string pi, ppi;
  };
  std::vector<Job> jobs;
  Job job;
  while (file >> job.id >> job.pi >> job.ppi) {
    if (job.pi.size() != m.pis.size() || job.ppi.size() != m.ppis.size()) fail("cube width");
    if (!fault_of.count(job.id)) fail("cube of an unknown fault");
    jobs.push_back(job);
  }
  std::vector<std::string> result(jobs.size());
  std::atomic<size_t> next(0);
  auto work = [&]() {
    Scratch scratch(m.gates);
    Block b;
    u64 in_one[6], in_zero[6];
    for (;;) {
      size_t j = next.fetch_add(1);
      if (j >= jobs.size()) break;
      std::string pi = jobs[j].pi, ppi = jobs[j].ppi;
      const Fault &f = faults[fault_of[jobs[j].id]];
      // care bits that may go: (0, index) inputs, (1, index) cells
      std::vector<std::pair<int, int>> candidates;
      for (size_t i = 0; i < pi.size(); i++)
        if (pi[i] != 'X' && !keep[i]) candidates.push_back({0, (int)i});
      for (size_t i = 0; i < ppi.size(); i++)
        if (ppi[i] != 'X') candidates.push_back({1, (int)i});
      size_t at = 0;
      bool ok = true;
      while (at < candidates.size()) {
        size_t lanes = std::min<size_t>(64, candidates.size() - at + 1);
        // lane k leaves candidates at .. at+k-1 unknown
        b.one.assign(m.gates, 0);
        b.zero.assign(m.gates, 0);
        b.used = lanes == 64 ? ~0ULL : ((1ULL << lanes) - 1);
        std::map<std::pair<int, int>, u64> unknown_from;
        for (size_t k = 1; k < lanes; k++) unknown_from[candidates[at + k - 1]] = ~((1ULL << k) - 1);
        auto set = [&](int g, char v, u64 x) {
          x &= b.used;
          b.one[g] = (v == '1') ? (b.used & ~x) : 0;
          b.zero[g] = (v == '0') ? (b.used & ~x) : 0;
        };
        for (size_t i = 0; i < pi.size(); i++) {
          auto it = unknown_from.find({0, (int)i});
          set(m.pis[i], pi[i], it == unknown_from.end() ? 0 : it->second);
        }
        for (size_t i = 0; i < ppi.size(); i++) {
          auto it = unknown_from.find({1, (int)i});
          set(m.ppis[i], ppi[i], it == unknown_from.end() ? 0 : it->second);
        }
        b.capture = b.one[m.pis[m.capture_clock]];
        for (int g = 0; g < m.gates; g++) {
          switch (m.kind[g]) {
            case CONST0: b.zero[g] = b.used; break;
            case CONST1: b.one[g] = b.used; break;
            case LOGIC: {
              int k = m.in_count[g];
              for (int i = 0; i < k; i++) {
                int src = m.inputs[m.in_begin[g] + i];
                in_one[i] = b.one[src];
                in_zero[i] = b.zero[src];
              }
              evaluate(m.functions[m.function[g]], in_one, in_zero, b.one[g], b.zero[g]);
              b.one[g] &= b.used;
              b.zero[g] &= b.used;
              break;
            }
            default: break;
          }
        }
        u64 detected = propagate(m, b, f, scratch);
        if (!(detected & 1)) {
          ok = false;
          break;
        }
        // the longest prefix that still detects
        size_t best = 0;
        for (size_t k = 1; k < lanes; k++) {
          if ((detected >> k) & 1) best = k;
          else break;
        }
        for (size_t k = 0; k < best; k++) {
          auto c = candidates[at + k];
          if (c.first == 0) pi[c.second] = 'X';
          else ppi[c.second] = 'X';
        }
        at += best;
        if (best + 1 < lanes) at += 1;  // the next one must stay
        else if (lanes < 64) break;
      }
      result[j] = ok ? (pi + " " + ppi) : std::string("none");
    }
  };
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; t++) pool.emplace_back(work);
  for (auto &th : pool) th.join();
  FILE *out = std::fopen(out_path, "w");
  if (!out) fail("cannot write output");
  for (size_t j = 0; j < jobs.size(); j++) std::fprintf(out, "%d %s\n", jobs[j].id, result[j].c_str());
  std::fclose(out);
  return 0;
}

int main(int argc, char **argv) {
  if (argc < 2) fail("usage: fsim good|fault|flush ...");
  std::string command = argv[1];
  if (command == "good") return command_good(argc, argv);
  if (command == "fault") {
    if (argc != 7) fail("usage: fsim fault MODEL PATTERNS FAULTS OUT THREADS");
    return run_fault(argv[2], argv[3], argv[4], argv[5], std::atoi(argv[6]));
  }
  if (command == "relax") {
    if (argc != 8) fail("usage: fsim relax MODEL CUBES FAULTS OUT THREADS KEEP");
    return run_relax(argv[2], argv[3], argv[4], argv[5], std::atoi(argv[6]), argv[7]);
  }
  if (command == "shiftcheck") {
    if (argc != 6) fail("usage: fsim shiftcheck MODEL STREAM FAULTS OUT");
    return run_shiftcheck(argv[2], argv[3], argv[4], argv[5]);
  }
  if (command == "flush") {
    if (argc != 7) fail("usage: fsim flush MODEL STREAM FAULTS OUT THREADS");
    return run_flush(argv[2], argv[3], argv[4], argv[5], std::atoi(argv[6]));
  }
  fail("unknown command " + command);
  return 2;
}
