// ============================================================================
// array_model.h : block-level model of the commit protocol
// ============================================================================
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <unordered_map>
#include <vector>

#include "summary.h"

namespace ref {

constexpr int kMemberPositions = 13;
constexpr int kAccumulators    = 3;
constexpr int kPagesPerChunk   = 4;

struct ModelConfig {
  uint32_t stripe_count       = 48;
  uint64_t flush_time_us      = 1000;
  int      carrier_reserve    = 1;
  int      relocation_reserve = 3;
  uint64_t array_identity     = 1;
  bool     literal_startup    = false;
};

// What a data page holds, at block level
struct Content {
  enum Kind : uint8_t { kZero, kBlock, kSummary, kGarbage } kind = kZero;
  uint32_t block       = 0;
  uint32_t tag         = 0;
  uint32_t incarnation = 0;

  bool operator==(const Content& other) const {
    return kind == other.kind && block == other.block && tag == other.tag && incarnation == other.incarnation;
  }
};

struct PendingWrite {
  uint32_t id          = 0;
  int      member      = 0;
  bool     record      = false;
  uint32_t stripe      = 0;
  int      page        = 0;
  uint32_t incarnation = 0;
  int      copy        = 0;
  Sector   sector{};
};

enum class Place { kPlaced, kWaiting, kDropped, kRefused };

enum class Phase { kOff, kStartupCarrier, kReseal, kFinalCarrier, kRunning, kFailed };

enum class StripeState { kFree, kOpen, kSealed, kRetired, kStale };

// ----------------------------------------------------------------------------
// Start-up steps 1 to 6, from sectors as read off the members
// ----------------------------------------------------------------------------
class StartupRebuild {
 public:
  explicit StartupRebuild(uint32_t stripe_count);

  void add_membership(int member, bool attached, const Sector* copy_even, const Sector* copy_odd);
  bool choose_membership();
  void add_summary(uint32_t stripe, const Sector* sector);
  bool finish();

  bool     membership_found() const { return membership_found_; }
  bool     named() const { return named_; }
  bool     formation() const { return formation_; }
  bool     durable() const { return durable_; }
  uint64_t next_generation() const { return next_generation_; }
  uint64_t generation() const { return generation_; }
  uint16_t member_set() const { return member_set_; }
  uint16_t present_set() const { return present_set_; }
  uint16_t trusted() const { return trusted_; }
  uint64_t horizon() const { return horizon_; }
  uint64_t highest_sequence() const { return highest_; }

  TableEntry   entry(uint32_t block) const;
  bool         kept(uint32_t stripe) const { return kept_[stripe]; }
  bool         applied(uint32_t stripe) const { return kept_[stripe] && summaries_[stripe].sequence <= horizon_; }
  bool         stale(uint32_t stripe) const { return kept_[stripe] && summaries_[stripe].sequence > horizon_; }
  int          check(uint32_t stripe) const { return checks_[stripe]; }
  StripeRecord record(uint32_t stripe) const;
  const Summary&                                summary(uint32_t stripe) const { return summaries_[stripe]; }
  const std::vector<uint32_t>&                  free_ring() const { return free_ring_; }
  const std::unordered_map<uint32_t, TableEntry>& table() const { return table_; }
  uint32_t stripe_count() const { return stripe_count_; }

 private:
  uint32_t stripe_count_;
  bool     membership_found_ = false;
  bool     named_ = false;
  bool     formation_ = false;
  bool     durable_ = false;
  uint64_t next_generation_ = 0;
  uint64_t generation_ = 0;
  uint16_t member_set_ = 0;
  uint16_t present_set_ = 0;
  uint16_t attached_ = 0;
  uint16_t trusted_ = 0;
  std::vector<MembershipRecord> records_;
  std::vector<Summary>  summaries_;
  std::vector<bool>     kept_;
  std::vector<int>      checks_;
  std::vector<int>      counts_;
  uint64_t              horizon_ = 0;
  uint64_t              highest_ = 0;
  std::unordered_map<uint32_t, TableEntry> table_;
  std::vector<uint32_t> free_ring_;
};

// ----------------------------------------------------------------------------
// Array model
// ----------------------------------------------------------------------------
class ArrayModel {
 public:
  explicit ArrayModel(const ModelConfig& config = ModelConfig());

  // Array formation and power
  void format();
  bool start_up();
  void power_fail();
  void power_cut(const std::function<bool(const PendingWrite&)>& lands);

  // Host commands
  Place    host_write(uint32_t block, uint32_t tag, int accumulator = -1, int chunk = -1);
  void     flush();
  bool     flush_done() const;
  int      relocate(uint32_t victim);
  Place    mover_step(int accumulator = -1, int chunk = -1);
  int      read_begin(uint32_t block);
  Content  read_end(int handle);
  Content  read(uint32_t block);
  void     advance_time(uint64_t microseconds);

  // Member events
  std::vector<uint32_t> pending_writes() const;
  const PendingWrite*   pending_write(uint32_t id) const;
  bool                  make_durable(uint32_t id);
  void                  make_all_durable();
  void                  make_stripe_durable(uint32_t stripe, int except_member = -1);
  void                  remove_member(int member);
  void                  attach_member(int member);
  void                  erase_member(int member);
  void                  cut_record_writes(const std::function<bool(const PendingWrite&)>& lands, int torn_member = -1);

  // Observation
  Phase       phase() const { return phase_; }
  bool        ready() const { return phase_ == Phase::kRunning; }
  bool        completed_valid() const { return completed_valid_; }
  uint32_t    completed_tag() const { return completed_tag_; }
  uint64_t    commit_horizon() const { return commit_horizon_; }
  uint64_t    acknowledged_horizon() const { return acknowledged_; }
  uint64_t    highest_sealed() const { return next_sequence_ - 1; }
  uint64_t    startup_horizon() const { return startup_horizon_; }
  bool        internal_error() const { return internal_error_; }
  bool        space_low() const { return space_low_; }
  bool        writes_stopped() const;
  bool        power_failed() const { return power_failed_; }
  size_t      free_count() const { return free_ring_.size(); }
  const std::deque<uint32_t>& free_ring() const { return free_ring_; }
  size_t      waiting_writes() const { return receive_queue_.size(); }
  size_t      moves_queued() const { return moves_.size(); }
  uint16_t    member_set() const { return member_set_; }
  uint64_t    generation() const { return generation_; }
  uint64_t    durable_generation() const { return durable_generation_; }
  const std::vector<std::string>& events() const { return events_; }

  int         open_stripe(int accumulator) const { return open_[accumulator]; }
  bool        relocation_only(int accumulator) const;
  int         placed_count(int accumulator) const;
  StripeState stripe_state(uint32_t stripe) const { return stripes_[stripe].state; }
  uint64_t    stripe_sequence(uint32_t stripe) const { return stripes_[stripe].sequence; }
  uint64_t    stripe_horizon(uint32_t stripe) const { return stripes_[stripe].horizon; }
  StripeKind  stripe_kind(uint32_t stripe) const { return stripes_[stripe].kind; }
  int         valid_count(uint32_t stripe) const { return stripes_[stripe].valid_count; }
  bool        oldest_tag(uint32_t stripe, uint32_t* tag) const;
  bool        acknowledged(uint32_t stripe) const;
  StripeRecord stripe_record(uint32_t stripe) const;
  SummaryEntry entry(uint32_t stripe, int slot) const;
  TableEntry  table_entry(uint32_t block) const;
  bool        durable_summary(uint32_t stripe, Summary* summary) const;
  bool        parity_consistent(uint32_t stripe) const;
  const std::unordered_map<uint32_t, TableEntry>& table() const { return table_; }

 private:
  struct FlashPage {
    uint32_t durable = 0;
    uint32_t pending = 0;
    bool     has_pending = false;
    uint32_t current() const { return has_pending ? pending : durable; }
  };

  struct Member {
    bool                                          attached = true;
    std::vector<std::array<FlashPage, kPagesPerChunk>> chunks;
    Sector                                        record[2]{};
  };

  struct Incarnation {
    uint32_t stripe = 0;
    Content  slots[kSlots];
    Sector   summary_sector{};
  };

  struct Entry {
    uint32_t   block = 0;
    EntryKind  kind  = kEntryEmpty;
    bool       live  = false;
    uint32_t   tag   = 0;
    TableEntry source;
  };

  struct Stripe {
    StripeState state = StripeState::kFree;
    uint32_t    incarnation = 0;
    uint64_t    sequence = 0;
    uint64_t    horizon = 0;
    StripeKind  kind = kStripeData;
    bool        relocation_only = false;
    bool        has_blocks = false;
    int         accumulator = -1;
    int         placed = 0;
    int         chunk_pages[10] = {};
    Entry       entries[kBlockSlots];
    bool        has_oldest = false;
    uint32_t    oldest = 0;
    uint16_t    open_mask = 0;
    uint16_t    seal_mask = 0;
    std::vector<uint32_t> outstanding;
    int         valid_count = 0;
    uint64_t    emptied_by = 0;
    int         reads = 0;
    StripeRecord record;
  };

  struct Move {
    uint32_t   block;
    TableEntry source;
    Content    content;
  };

  struct WaitingWrite {
    uint32_t block;
    uint32_t tag;
  };

  struct ReadInFlight {
    uint32_t   block;
    TableEntry location;
  };

  // Flash access
  bool     present(int member) const;
  uint16_t present_mask() const;
  Content  incarnation_content(uint32_t incarnation, int slot) const;
  Content  read_slot(uint32_t stripe, int slot) const;
  Sector   content_sector(const Content& content) const;
  void     issue_page(uint32_t stripe, int member, int page);
  void     issue_slot(uint32_t stripe, int slot);
  void     drop_pending(int member);
  void     write_generation(uint64_t generation, uint16_t set);
  void     generation_answered();

  // Placement and seal
  int   allocate(int accumulator, bool for_host);
  int   choose_stripe(bool for_host, int accumulator);
  int   choose_chunk(const Stripe& stripe, int chunk) const;
  int   place_entry(uint32_t stripe_index, int chunk, const Entry& entry, const Content& content);
  bool  try_place_host(uint32_t block, uint32_t tag, int accumulator, int chunk);
  bool  live_entry(uint32_t block) const;
  void  open_stripe_at(uint32_t stripe_index, int accumulator, bool relocation);
  void  fill_and_seal(uint32_t stripe_index);
  void  seal(uint32_t stripe_index, StripeKind kind);
  int   seal_fresh(StripeKind kind);
  void  seal_in_place(uint32_t stripe_index, StripeKind kind);
  int   startup_carrier_stripe(const StartupRebuild& rebuild);
  void  flush_now();

  // Retirement and bookkeeping
  bool  committed(const Stripe& stripe) const;
  void  retire(uint32_t stripe_index);
  void  drop_count(uint32_t stripe_index, uint64_t sequence);
  void  settle();
  bool  free_ready();
  bool  counting_blocks() const;
  void  update_completed();
  void  clear_volatile();
  void  note(const std::string& text);

  ModelConfig                  config_;
  std::vector<Member>          members_;
  std::vector<Incarnation>     incarnations_;
  std::vector<Stripe>          stripes_;
  std::unordered_map<uint32_t, PendingWrite> pending_;
  uint32_t                     next_write_ = 1;

  Phase                        phase_ = Phase::kOff;
  uint16_t                     member_set_ = 0;
  uint64_t                     generation_ = 0;
  uint64_t                     durable_generation_ = 0;
  uint64_t                     next_generation_ = 1;
  bool                         forming_ = false;
  std::vector<uint32_t>        membership_pending_;
  std::unordered_map<uint32_t, TableEntry> table_;
  std::deque<uint32_t>         free_ring_;
  std::deque<uint32_t>         sealed_;
  int                          open_[kAccumulators] = {-1, -1, -1};
  uint64_t                     next_sequence_ = 1;
  uint64_t                     commit_horizon_ = 0;
  uint64_t                     acknowledged_ = 0;
  uint64_t                     startup_horizon_ = 0;
  int                          startup_carrier_ = -1;
  std::vector<uint32_t>        stale_;

  std::deque<WaitingWrite>     receive_queue_;
  std::deque<Move>             moves_;
  std::unordered_map<int, ReadInFlight> reads_;
  int                          next_read_ = 1;
  bool                         any_received_ = false;
  uint32_t                     last_received_ = 0;
  bool                         completed_valid_ = false;
  uint32_t                     completed_tag_ = 0;
  bool                         flush_pending_ = false;
  bool                         host_flush_ = false;
  uint32_t                     host_flush_target_ = 0;
  uint64_t                     timer_elapsed_ = 0;
  bool                         power_failed_ = false;
  bool                         internal_error_ = false;
  bool                         space_low_ = false;
  std::vector<std::string>     events_;
};

}  // namespace ref
