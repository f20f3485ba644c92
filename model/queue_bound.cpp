// Abstract model of the tracker's initial-count queue, ack_ready and ID pool behind four splitter contexts

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <utility>
#include <vector>

enum Kind : uint8_t { kind_whole, kind_empty, kind_first_page, kind_crossing };
enum Phase : uint8_t { idle, loaded, started, presented, released };
enum Update : uint8_t { update_none, update_network };

static const int contexts = 4;
static const int other = 4;
static const int many_ids = 5;

struct Options {
  int hold_cap = 0;
  bool ids = false;
  int own_ack_age = 0;
  int crossing_delay = 10;
  bool crossing_exact = false;
  bool starts_may_wait = false;
  bool stop_at_full = false;
};
static Options options;

// The timer counts up from a load, down to the withheld count's request after a start, and is 1 from the
// cycle in which the count is presented.
struct Context { uint8_t phase, kind, timer, request; };

// A queue entry is its context times 8 plus its age, or other for a whole get's count and for a count
// whose context has been loaded again. An update or withheld kind above update_network is 1 plus the
// context's kind.
struct State {
  uint8_t queue[4];
  uint8_t queue_length;
  Context context[4];
  uint8_t load_turn, start_turn, can_load;
  uint8_t update_kind, update_context;
  uint8_t withheld_kind, withheld_context;
  uint8_t free_ids, completed, completed_before, hold;
};

static int label(int entry) { return entry >> 3; }
static int age(int entry) { return entry & 7; }

struct Key {
  uint64_t high, low;
  bool operator==(const Key &key) const { return high == key.high && low == key.low; }
};

// state packing
static Key pack(const State &state) {
  uint64_t high = 0, low = 0;
  for (int i = 0; i < 4; i++)
    high = high * 40 + (i < state.queue_length ? state.queue[i] : 0);
  high = high * 5 + state.queue_length;
  for (int c = 0; c < contexts; c++) {
    const Context &context = state.context[c];
    high = (high << 10) | (context.phase << 7) | (context.kind << 5) | (context.timer << 1) | context.request;
  }
  low = state.load_turn;
  low = (low << 2) | state.start_turn;
  low = (low << 1) | state.can_load;
  low = (low << 3) | state.update_kind;
  low = (low << 2) | state.update_context;
  low = (low << 3) | state.withheld_kind;
  low = (low << 2) | state.withheld_context;
  low = (low << 3) | state.free_ids;
  low = (low << 1) | state.completed;
  low = (low << 1) | state.completed_before;
  low = (low << 7) | state.hold;
  return {high, low};
}

static State unpack(Key key) {
  State state{};
  uint64_t high = key.high, low = key.low;
  state.hold = low & 127; low >>= 7;
  state.completed_before = low & 1; low >>= 1;
  state.completed = low & 1; low >>= 1;
  state.free_ids = low & 7; low >>= 3;
  state.withheld_context = low & 3; low >>= 2;
  state.withheld_kind = low & 7; low >>= 3;
  state.update_context = low & 3; low >>= 2;
  state.update_kind = low & 7; low >>= 3;
  state.can_load = low & 1; low >>= 1;
  state.start_turn = low & 3; low >>= 2;
  state.load_turn = low & 3;
  for (int c = contexts - 1; c >= 0; c--) {
    uint64_t value = high & 1023;
    high >>= 10;
    state.context[c].request = value & 1;
    state.context[c].timer = (value >> 1) & 15;
    state.context[c].kind = (value >> 5) & 3;
    state.context[c].phase = (value >> 7) & 7;
  }
  state.queue_length = high % 5;
  high /= 5;
  for (int i = 3; i >= 0; i--) {
    state.queue[i] = high % 40;
    high /= 40;
  }
  return state;
}

// visited states in order of discovery, with a hash index
struct Visited {
  std::vector<Key> keys;
  std::vector<uint32_t> parents;
  std::vector<uint32_t> slots;
  uint64_t mask = 0;

  static uint64_t mix(uint64_t x) {
    x ^= x >> 33;
    x *= 0xff51afd7ed558ccdull;
    x ^= x >> 33;
    x *= 0xc4ceb93e63a53b2full;
    x ^= x >> 33;
    return x;
  }

  uint64_t slot_of(const Key &key) const { return mix(key.high ^ mix(key.low)) & mask; }

  void grow() {
    size_t size = slots.empty() ? (size_t)1 << 20 : slots.size() * 2;
    slots.assign(size, 0);
    mask = size - 1;
    for (size_t index = 0; index < keys.size(); index++) {
      uint64_t slot = slot_of(keys[index]);
      while (slots[slot])
        slot = (slot + 1) & mask;
      slots[slot] = index + 1;
    }
  }

  bool insert(const Key &key, uint32_t parent) {
    if ((keys.size() + 1) * 4 > slots.size() * 3)
      grow();
    uint64_t slot = slot_of(key);
    while (slots[slot]) {
      if (keys[slots[slot] - 1] == key)
        return false;
      slot = (slot + 1) & mask;
    }
    if (keys.size() >= UINT32_MAX - 1) {
      fprintf(stderr, "more states than the index can hold\n");
      exit(2);
    }
    keys.push_back(key);
    parents.push_back(parent);
    slots[slot] = keys.size();
    return true;
  }
};

// splitter side: requests, presentation, release and loads
static void splitter(State state, const State &before, std::vector<State> &out) {
  std::vector<int> optional;
  for (int c = 0; c < contexts; c++) {
    Context &context = state.context[c];
    if (context.phase == started && context.kind != kind_whole && !context.request && context.timer == 0) {
      if (context.kind == kind_empty || (options.crossing_exact && context.kind == kind_crossing))
        context.request = 1;
      else
        optional.push_back(c);
    }
  }

  int optional_count = optional.size();
  for (int requests = 0; requests < (1 << optional_count); requests++) {
    State asked = state;
    for (int i = 0; i < optional_count; i++)
      if (requests >> i & 1)
        asked.context[optional[i]].request = 1;

    // one withheld count a cycle, lowest context first
    asked.withheld_kind = 0;
    asked.withheld_context = 0;
    for (int c = 0; c < contexts; c++) {
      Context &context = asked.context[c];
      if (context.phase == started && context.request) {
        asked.withheld_kind = 1 + context.kind;
        asked.withheld_context = c;
        context.phase = presented;
        context.timer = 0;
        context.request = 0;
        break;
      }
    }

    std::vector<int> releasable;
    for (int c = 0; c < contexts; c++) {
      const Context &context = asked.context[c];
      if ((context.phase == presented && context.timer == 1) ||
          (context.phase == started && context.kind == kind_whole && context.timer == 0))
        releasable.push_back(c);
    }
    int releasable_count = releasable.size();

    for (int releases = 0; releases < (1 << releasable_count); releases++) {
      State freed = asked;
      for (int i = 0; i < releasable_count; i++)
        if (releases >> i & 1)
          freed.context[releasable[i]].phase = released;

      int load_choices = (state.can_load && before.context[state.load_turn].phase == idle) ? 5 : 1;
      for (int load = 0; load < load_choices; load++) {
        State next = freed;
        next.can_load = 1;
        if (load > 0) {
          next.context[state.load_turn] = {loaded, (uint8_t)(load - 1), 0, 0};
          for (int i = 0; i < next.queue_length; i++)
            if (label(next.queue[i]) == state.load_turn)
              next.queue[i] = other * 8 + age(next.queue[i]);
          next.load_turn = (state.load_turn + 1) % contexts;
          next.can_load = 0;
        }

        for (int i = 0; i < next.queue_length; i++)
          if (age(next.queue[i]) < options.own_ack_age)
            next.queue[i]++;

        for (int c = 0; c < contexts; c++) {
          Context &context = next.context[c];
          if (context.phase == loaded) {
            if (context.timer < 9)
              context.timer++;
          }
          else if (context.phase == started) {
            if (context.timer > 0)
              context.timer--;
          }
          else if (context.phase == presented)
            context.timer = 1;
          else if (context.phase == released)
            context = {idle, 0, 0, 0};
        }
        out.push_back(next);
      }
    }
  }
}

// tracker side: update stage, queue, accept and start
struct Step { bool writes_back; int taken; bool completes; };

static void transitions(const State &state, std::vector<State> &out, bool &full_start, int &hold_next) {
  bool ready = state.withheld_kind == 0 && state.queue_length < 3;
  hold_next = ready ? 0 : std::min(state.hold + 1, options.hold_cap);
  full_start = false;

  // A network acknowledgment may write back, write nothing or complete, and may take any queued count
  // old enough. A withheld count takes its own context's entry.
  std::vector<Step> steps;
  if (state.update_kind == update_none)
    steps.push_back({false, -1, false});
  else if (state.update_kind == update_network) {
    for (int taken = -1; taken < state.queue_length; taken++) {
      if (taken >= 0 && age(state.queue[taken]) < options.own_ack_age)
        continue;
      steps.push_back({true, taken, false});
      steps.push_back({false, taken, false});
      steps.push_back({false, taken, true});
    }
  }
  else {
    int own = -1;
    for (int i = 0; i < state.queue_length; i++)
      if (label(state.queue[i]) == state.update_context) {
        own = i;
        break;
      }
    if (state.update_kind == 1 + kind_crossing) {
      steps.push_back({true, own, false});
      steps.push_back({false, own, false});
    }
    else
      steps.push_back({false, own, true});
  }

  const Context &starter = state.context[state.start_turn];
  bool can_start = starter.phase == loaded && starter.timer >= 1;

  for (const Step &step : steps) {
    State drained = state;

    // free port writes the oldest other count
    int removed = -1;
    if (!step.writes_back)
      for (int i = 0; i < state.queue_length; i++)
        if (i != step.taken) {
          removed = i;
          break;
        }
    drained.queue_length = 0;
    for (int i = 0; i < state.queue_length; i++)
      if (i != step.taken && i != removed)
        drained.queue[drained.queue_length++] = state.queue[i];

    int accept_count = 1;
    uint8_t accept_kind[2], accept_context[2];
    if (state.withheld_kind) {
      accept_kind[0] = state.withheld_kind;
      accept_context[0] = state.withheld_context;
    }
    else {
      accept_kind[0] = update_none;
      accept_context[0] = 0;
      if (ready) {
        accept_kind[1] = update_network;
        accept_context[1] = 0;
        accept_count = 2;
      }
    }

    // A ready start goes unless the queue is full at the start of the cycle, or may wait as well.
    bool id_free = !options.ids || state.free_ids != 0;
    int first_start = 0, last_start = 0;
    if (can_start && id_free) {
      if (state.queue_length == 4)
        full_start = true;
      else {
        first_start = options.starts_may_wait ? 0 : 1;
        last_start = 1;
      }
    }

    std::vector<std::pair<int, int>> choices;
    for (int accept = 0; accept < accept_count; accept++)
      for (int start = first_start; start <= last_start; start++)
        choices.push_back({accept, start});

    for (auto [accept, start] : choices) {
      State next = drained;
      next.update_kind = accept_kind[accept];
      next.update_context = accept_context[accept];

      std::vector<int> id_choices;
      if (start) {
        int kind = next.context[state.start_turn].kind;
        int timer = next.context[state.start_turn].timer;
        int wait = kind == kind_whole ? std::max(7 - timer, 3)
                 : kind == kind_empty ? 2
                 : kind == kind_first_page ? std::max(6 - timer, 2)
                 : std::max(options.crossing_delay - 1 - timer, 5);
        next.context[state.start_turn] = {started, (uint8_t)kind, (uint8_t)wait, 0};
        next.queue[next.queue_length++] = (kind == kind_whole ? other : state.start_turn) * 8;
        next.start_turn = (state.start_turn + 1) % contexts;
        if (!options.ids)
          id_choices.push_back(state.free_ids);
        else if (state.free_ids == many_ids)
          for (int count = 0; count <= many_ids; count++)
            id_choices.push_back(count);
        else
          id_choices.push_back(state.free_ids - 1);
      }
      else
        id_choices.push_back(state.free_ids);

      // a completed transfer's ID is free two cycles later
      for (int count : id_choices) {
        State counted = next;
        counted.free_ids = count;
        if (options.ids) {
          if (state.completed_before && counted.free_ids != many_ids)
            counted.free_ids = std::min(counted.free_ids + 1, many_ids);
          counted.completed_before = state.completed;
          counted.completed = step.completes ? 1 : 0;
        }
        counted.hold = hold_next;
        splitter(counted, state, out);
      }
    }
  }
}

// Trace columns: q the queue from its oldest entry (x for other), ctx each context as idle, L (loaded,
// tl cycles ago), S (started, w cycles to its request), P (presented) and R, then the turns, can_load,
// the update stage, the withheld count, the free IDs, the hold so far and ack_ready.
static void print_state(const State &state) {
  static const char *kinds = "NZFT";
  printf("  q=[");
  for (int i = 0; i < state.queue_length; i++) {
    int entry = state.queue[i];
    printf("%s%c", i ? "," : "", label(entry) == other ? 'x' : '0' + label(entry));
    if (options.own_ack_age)
      printf("%d", age(entry));
  }
  printf("] ctx=");
  for (int c = 0; c < contexts; c++) {
    const Context &context = state.context[c];
    if (context.phase == idle)
      printf(" idle");
    else if (context.phase == loaded)
      printf(" L%c(tl%d)", kinds[context.kind], context.timer);
    else if (context.phase == started)
      printf(" S%c(w%d%s)", kinds[context.kind], context.timer, context.request ? ",req" : "");
    else
      printf(" P%c", kinds[context.kind]);
  }
  static const char *updates[] = {"-", "net", "Z", "F", "T"};
  printf(" lt=%d st=%d cl=%d upd=%s%d wreg=%s%d ids=%d h=%d ready=%d\n", state.load_turn, state.start_turn,
         state.can_load, updates[state.update_kind], state.update_context, updates[state.withheld_kind],
         state.withheld_context, state.free_ids, state.hold, state.withheld_kind == 0 && state.queue_length < 3);
}

static void trace(const Visited &visited, uint32_t index, int last) {
  std::vector<uint32_t> path;
  while (true) {
    path.push_back(index);
    if (index == 0)
      break;
    index = visited.parents[index];
  }
  std::reverse(path.begin(), path.end());
  int first = std::max(0, (int)path.size() - last);
  for (int i = first; i < (int)path.size(); i++) {
    printf("%3d", i);
    print_state(unpack(visited.keys[path[i]]));
  }
}

static void usage() {
  fprintf(stderr,
          "usage: queue_bound [--hold] [--ids] [--own-ack-age N] [--crossing-delay N] [--crossing-exact]"
          " [--starts-may-wait] [--stop-at-full]\n");
  exit(2);
}

static int number(int argc, char **argv, int &i, int low, int high) {
  if (i + 1 >= argc)
    usage();
  char *end;
  long value = strtol(argv[++i], &end, 10);
  if (*end || value < low || value > high)
    usage();
  return value;
}

int main(int argc, char **argv) {
  for (int i = 1; i < argc; i++) {
    if (!strcmp(argv[i], "--hold"))
      options.hold_cap = 40;
    else if (!strcmp(argv[i], "--ids"))
      options.ids = true;
    else if (!strcmp(argv[i], "--own-ack-age"))
      options.own_ack_age = number(argc, argv, i, 0, 7);
    else if (!strcmp(argv[i], "--crossing-delay"))
      options.crossing_delay = number(argc, argv, i, 7, 16);
    else if (!strcmp(argv[i], "--crossing-exact"))
      options.crossing_exact = true;
    else if (!strcmp(argv[i], "--starts-may-wait"))
      options.starts_may_wait = true;
    else if (!strcmp(argv[i], "--stop-at-full"))
      options.stop_at_full = true;
    else
      usage();
  }

  State initial{};
  for (int c = 0; c < contexts; c++)
    initial.context[c] = {idle, 0, 0, 0};
  initial.can_load = 1;
  initial.free_ids = many_ids;

  Visited visited;
  visited.insert(pack(initial), 0);

  // breadth-first search from reset
  int longest = 0;
  uint32_t longest_index = 0;
  uint64_t full_starts = 0;
  uint32_t full_index = 0;
  std::vector<State> out;
  for (uint32_t index = 0; index < visited.keys.size(); index++) {
    State state = unpack(visited.keys[index]);
    out.clear();
    bool full_start;
    int hold_next;
    transitions(state, out, full_start, hold_next);

    if (hold_next > longest) {
      longest = hold_next;
      longest_index = index;
    }
    if (full_start) {
      if (!full_starts)
        full_index = index;
      full_starts++;
      if (options.stop_at_full) {
        printf("full-queue start trace:\n");
        trace(visited, full_index, 60);
        int cycle = 0;
        for (uint32_t step = full_index; step; step = visited.parents[step])
          cycle++;
        printf("result: full-queue start at cycle %d after %zu states\n", cycle, visited.keys.size());
        return 0;
      }
    }

    for (const State &next : out)
      visited.insert(pack(next), index);
    if ((index + 1) % 10000000 == 0)
      fprintf(stderr, "expanded %u, seen %zu, longest hold %d, full-queue starts %llu\n", index + 1,
              visited.keys.size(), longest, (unsigned long long)full_starts);
  }

  if (longest > 0) {
    printf("longest hold trace:\n");
    trace(visited, longest_index, 40);
  }
  if (full_starts) {
    printf("full-queue start trace:\n");
    trace(visited, full_index, 40);
  }
  if (options.hold_cap)
    printf("result: states %zu, longest hold %d, full-queue starts %llu\n", visited.keys.size(), longest,
           (unsigned long long)full_starts);
  else
    printf("result: states %zu, full-queue starts %llu\n", visited.keys.size(), (unsigned long long)full_starts);
  return 0;
}
