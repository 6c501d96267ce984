// ============================================================================
// array_model.cpp : block-level model of the commit protocol
// ============================================================================
#include "array_model.h"

#include <algorithm>
#include <cstdio>
#include <initializer_list>

#include "parity.h"
#include "scoreboard.h"

namespace ref {

namespace {

bool serial_less(uint32_t a, uint32_t b) {
  return static_cast<int32_t>(a - b) < 0;
}

int chunk_capacity(int chunk) {
  return chunk == kDataChunks - 1 ? kPagesPerChunk - 1 : kPagesPerChunk;
}

bool counts_as_block(EntryKind kind) {
  return kind == kEntryHost || kind == kEntryRelocation;
}

}  // namespace

// ============================================================================
// Start-up rebuild
// ============================================================================
StartupRebuild::StartupRebuild(uint32_t stripe_count)
    : stripe_count_(stripe_count),
      summaries_(stripe_count),
      kept_(stripe_count, false),
      checks_(stripe_count, -1),
      counts_(stripe_count, 0) {}

void StartupRebuild::add_membership(int member, bool attached, const Sector* copy_even, const Sector* copy_odd) {
  if (!attached) return;
  attached_ |= static_cast<uint16_t>(1u << member);
  for (const Sector* copy : {copy_even, copy_odd}) {
    MembershipRecord record;
    if (copy && decode_membership(*copy, member, &record) == kSectorGood) records_.push_back(record);
  }
}

// Step 1: the identity of more than half of the good copies names the array,
// and only members with a good copy of their own with it are trusted. Copies
// are taken newest first, by generation and then by set, and a copy names
// the array once more than half of the trusted members of its set hold the
// same generation and set. Without a majority, or without such a copy, no
// member is trusted.
//
// A blank array, or one whose newest or named copy is generation 1, is formed
// with every array member, and only when each of them was read and is blank
// or trusted. The named generation is durable when every member of its set
// holds it and it is the newest copy. The next number lies above every copy
// and never in the copy of the named generation.
bool StartupRebuild::choose_membership() {
  membership_found_ = !records_.empty();
  named_            = false;
  formation_        = false;
  durable_          = false;
  generation_       = 0;
  member_set_       = 0;
  next_generation_  = 0;
  trusted_          = 0;
  bool     majority = false;
  uint64_t identity = 0;
  uint16_t holds_good = 0;
  for (const MembershipRecord& candidate : records_) {
    holds_good |= static_cast<uint16_t>(1u << candidate.position);
    size_t votes = 0;
    for (const MembershipRecord& record : records_)
      if (record.array_identity == candidate.array_identity) votes++;
    if (2 * votes > records_.size()) {
      majority = true;
      identity = candidate.array_identity;
    }
  }
  std::vector<MembershipRecord> ordered;
  for (const MembershipRecord& record : records_) {
    if (!majority || record.array_identity != identity) continue;
    trusted_ |= static_cast<uint16_t>(1u << record.position);
    ordered.push_back(record);
  }
  std::sort(ordered.begin(), ordered.end(), [](const MembershipRecord& a, const MembershipRecord& b) {
    return a.generation != b.generation ? a.generation > b.generation : a.member_set > b.member_set;
  });
  uint16_t named_holders = 0;
  for (const MembershipRecord& candidate : ordered) {
    uint16_t holders = 0;
    for (const MembershipRecord& record : ordered)
      if (record.generation == candidate.generation && record.member_set == candidate.member_set)
        holders |= static_cast<uint16_t>(1u << record.position);
    uint16_t voters = trusted_ & candidate.member_set;
    if (2 * __builtin_popcount(holders & voters) > __builtin_popcount(voters)) {
      named_        = true;
      generation_   = candidate.generation;
      member_set_   = candidate.member_set;
      named_holders = holders & voters;
      break;
    }
  }

  const uint16_t every_member = static_cast<uint16_t>((1u << kArrayMembers) - 1);
  bool form = records_.empty() || (!ordered.empty() && ordered.front().generation == 1) ||
              (named_ && generation_ == 1);
  if (form && (!membership_found_ || majority)) {
    if ((attached_ & (trusted_ | static_cast<uint16_t>(~holds_good)) & every_member) == every_member) {
      formation_       = true;
      trusted_         = every_member;
      member_set_      = every_member;
      generation_      = 0;
      next_generation_ = 1;
    } else {
      trusted_    = 0;
      member_set_ = 0;
    }
    named_ = false;
  } else if (named_) {
    const MembershipRecord& newest = ordered.front();
    durable_ = (member_set_ & static_cast<uint16_t>(~named_holders)) == 0 && newest.generation == generation_ &&
               newest.member_set == member_set_;
    next_generation_ = newest.generation + 1 + ((newest.generation ^ generation_) & 1);
  } else {
    trusted_ = 0;
  }
  present_set_ = member_set_ & attached_ & trusted_;
  return membership_found_;
}

// Step 2: kept on magic, CRC and stripe index
void StartupRebuild::add_summary(uint32_t stripe, const Sector* sector) {
  if (stripe >= stripe_count_) return;
  if (!sector) {
    checks_[stripe] = -1;
    return;
  }
  Summary summary;
  checks_[stripe] = decode_summary(*sector, stripe, &summary);
  kept_[stripe] = checks_[stripe] == kSectorGood;
  if (kept_[stripe]) summaries_[stripe] = summary;
}

bool StartupRebuild::finish() {
  // Step 3: H and M
  horizon_ = 0;
  highest_ = 0;
  for (uint32_t s = 0; s < stripe_count_; s++) {
    if (!kept_[s]) continue;
    horizon_ = std::max(horizon_, summaries_[s].horizon);
    highest_ = std::max(highest_, summaries_[s].sequence);
  }

  // Step 4: apply up to H, higher sequence wins
  std::unordered_map<uint32_t, uint64_t> entry_sequence;
  table_.clear();
  for (uint32_t s = 0; s < stripe_count_; s++) {
    if (!applied(s)) continue;
    const Summary& summary = summaries_[s];
    for (int slot = 0; slot < kBlockSlots; slot++) {
      const SummaryEntry& entry = summary.entries[slot];
      if (!entry.live || !counts_as_block(entry.kind)) continue;
      auto found = entry_sequence.find(entry.block);
      if (found != entry_sequence.end() && found->second >= summary.sequence) continue;
      entry_sequence[entry.block] = summary.sequence;
      table_[entry.block] = TableEntry{true, s, slot};
    }
  }

  // Step 6: counts from the finished table, then the free ring
  std::fill(counts_.begin(), counts_.end(), 0);
  for (const auto& item : table_) counts_[item.second.stripe]++;
  free_ring_.clear();
  for (uint32_t s = 0; s < stripe_count_; s++)
    if (counts_[s] == 0 && !stale(s)) free_ring_.push_back(s);
  return true;
}

TableEntry StartupRebuild::entry(uint32_t block) const {
  auto found = table_.find(block);
  return found == table_.end() ? TableEntry{} : found->second;
}

StripeRecord StartupRebuild::record(uint32_t stripe) const {
  StripeRecord record;
  if (!applied(stripe)) return record;
  record.sequence    = summaries_[stripe].sequence;
  record.mask        = summaries_[stripe].present_mask & present_set_;
  record.valid_count = counts_[stripe];
  return record;
}

// ============================================================================
// Array model
// ============================================================================
ArrayModel::ArrayModel(const ModelConfig& config) : config_(config) {
  format();
}

void ArrayModel::note(const std::string& text) {
  events_.push_back(text);
}

bool ArrayModel::present(int member) const {
  return member >= 0 && member < kMemberPositions && ((member_set_ >> member) & 1) && members_[member].attached;
}

uint16_t ArrayModel::present_mask() const {
  uint16_t mask = 0;
  for (int m = 0; m < kMemberPositions; m++)
    if (present(m)) mask |= static_cast<uint16_t>(1u << m);
  return mask;
}

// ----------------------------------------------------------------------------
// Formation and power
// ----------------------------------------------------------------------------
void ArrayModel::format() {
  members_.assign(kMemberPositions, Member());
  for (Member& member : members_) member.chunks.assign(config_.stripe_count, {});
  incarnations_.assign(1, Incarnation());
  pending_.clear();
  events_.clear();

  // A finished formation: generation 1, then generation 2
  MembershipRecord record;
  record.member_set     = 0x0FFF;
  record.array_identity = config_.array_identity;
  record.stripe_count   = config_.stripe_count;
  for (uint64_t generation = 1; generation <= 2; generation++)
    for (int m = 0; m < kArrayMembers; m++) {
      record.position   = m;
      record.generation = generation;
      members_[m].record[generation & 1] = encode_membership(record);
    }

  clear_volatile();
  phase_ = Phase::kOff;
  start_up();
}

void ArrayModel::clear_volatile() {
  stripes_.assign(config_.stripe_count, Stripe());
  table_.clear();
  free_ring_.clear();
  sealed_.clear();
  stale_.clear();
  for (int& open : open_) open = -1;
  membership_pending_.clear();
  receive_queue_.clear();
  moves_.clear();
  reads_.clear();
  next_sequence_ = 1;
  commit_horizon_ = 0;
  acknowledged_ = 0;
  startup_horizon_ = 0;
  startup_carrier_ = -1;
  any_received_ = false;
  completed_valid_ = false;
  flush_pending_ = false;
  host_flush_ = false;
  timer_elapsed_ = 0;
  power_failed_ = false;
  internal_error_ = false;
  space_low_ = false;
}

void ArrayModel::power_fail() {
  power_failed_ = true;
  note("power fail latched");
}

// Pending writes either land or keep the page's old durable contents
void ArrayModel::power_cut(const std::function<bool(const PendingWrite&)>& lands) {
  std::vector<uint32_t> ids = pending_writes();
  for (uint32_t id : ids) {
    const PendingWrite& write = pending_[id];
    if (!lands(write)) continue;
    if (write.record)
      members_[write.member].record[write.copy] = write.sector;
    else
      members_[write.member].chunks[write.stripe][write.page].durable = write.incarnation;
  }
  for (Member& member : members_)
    for (auto& chunk : member.chunks)
      for (FlashPage& page : chunk) page.has_pending = false;
  pending_.clear();
  clear_volatile();
  phase_ = Phase::kOff;
  note("power cut");
}

bool ArrayModel::start_up() {
  if (phase_ != Phase::kOff) return false;
  clear_volatile();

  // Steps 1 to 6
  StartupRebuild rebuild(config_.stripe_count);
  for (int m = 0; m < kMemberPositions; m++)
    rebuild.add_membership(m, members_[m].attached, &members_[m].record[0], &members_[m].record[1]);
  rebuild.choose_membership();
  if (!rebuild.named() && !rebuild.formation()) {
    phase_ = Phase::kFailed;
    note("start-up named no array and formed none");
    return false;
  }
  member_set_         = rebuild.member_set() & rebuild.trusted();
  generation_         = rebuild.generation();
  durable_generation_ = rebuild.durable() ? generation_ : 0;
  next_generation_    = rebuild.next_generation();
  forming_            = rebuild.formation();

  // A generation that is not durable is written again before any stripe
  // commits, to the members of its set that are trusted and present
  if (!rebuild.durable()) {
    member_set_ = present_mask();
    write_generation(next_generation_, member_set_);
  }

  for (uint32_t s = 0; s < config_.stripe_count; s++) {
    Content content = read_slot(s, kSummarySlot);
    if (content.kind == Content::kGarbage) {
      rebuild.add_summary(s, nullptr);
    } else {
      Sector sector = content_sector(content);
      rebuild.add_summary(s, &sector);
    }
  }
  rebuild.finish();

  table_ = rebuild.table();
  for (uint32_t s = 0; s < config_.stripe_count; s++) {
    Stripe& stripe = stripes_[s];
    if (rebuild.stale(s)) {
      stripe.state = StripeState::kStale;
      stale_.push_back(s);
      continue;
    }
    if (!rebuild.applied(s)) continue;
    const Summary& summary = rebuild.summary(s);
    stripe.sequence = summary.sequence;
    stripe.horizon  = summary.horizon;
    stripe.kind     = summary.kind;
    for (int slot = 0; slot < kBlockSlots; slot++) {
      stripe.entries[slot].block = summary.entries[slot].block;
      stripe.entries[slot].kind  = summary.entries[slot].kind;
      stripe.entries[slot].live  = summary.entries[slot].live;
    }
    stripe.record      = rebuild.record(s);
    stripe.valid_count = stripe.record.valid_count;
    stripe.seal_mask   = summary.present_mask;
    if (stripe.valid_count > 0) stripe.state = StripeState::kRetired;
  }
  for (uint32_t s : rebuild.free_ring()) {
    stripes_[s].state = StripeState::kFree;
    stripes_[s].record = StripeRecord();
    free_ring_.push_back(s);
  }

  // Step 7
  next_sequence_   = rebuild.highest_sequence() + 1;
  startup_horizon_ = rebuild.horizon();
  commit_horizon_  = startup_horizon_;
  acknowledged_    = startup_horizon_;

  // Step 8, then settle() walks steps 9 and 10 as stripes retire
  phase_ = Phase::kStartupCarrier;
  startup_carrier_ = startup_carrier_stripe(rebuild);
  if (startup_carrier_ >= 0) {
    stale_.erase(std::find(stale_.begin(), stale_.end(), static_cast<uint32_t>(startup_carrier_)));
    seal_in_place(static_cast<uint32_t>(startup_carrier_), kStripeStartup);
  } else {
    startup_carrier_ = seal_fresh(kStripeStartup);
  }
  if (startup_carrier_ < 0) {
    phase_ = Phase::kFailed;
    note("start-up found no stripe for its carrier");
    return false;
  }
  settle();
  return true;
}

// A start-up cut after step 8 leaves its carrier stale, so taking a free
// stripe every time would leak one stripe per interrupted start-up until
// none is left. The carrier goes into a stale stripe instead, as long as
// another kept summary still records H while that stripe is rewritten.
int ArrayModel::startup_carrier_stripe(const StartupRebuild& rebuild) {
  if (config_.literal_startup) return -1;
  uint64_t horizon = rebuild.horizon();
  int holders = 0;
  for (uint32_t s : stale_)
    if (rebuild.summary(s).horizon == horizon) holders++;
  for (uint32_t s : stale_)
    if (horizon == 0 || rebuild.summary(s).horizon != horizon || holders >= 2) return static_cast<int>(s);
  return -1;
}

// ----------------------------------------------------------------------------
// Flash access
// ----------------------------------------------------------------------------
Content ArrayModel::incarnation_content(uint32_t incarnation, int slot) const {
  if (incarnation == 0) return Content();
  return incarnations_[incarnation].slots[slot];
}

// A page on an absent member is solved from every surviving member. The
// model treats survivors from different incarnations as garbage, which is
// what the solver produces and what the summary CRC then rejects.
Content ArrayModel::read_slot(uint32_t stripe, int slot) const {
  int member = member_of_role(stripe, slot / kPagesPerChunk);
  int page = slot % kPagesPerChunk;
  if (present(member)) return incarnation_content(members_[member].chunks[stripe][page].current(), slot);

  int survivors = 0;
  bool same = true;
  uint32_t incarnation = 0;
  for (int role = 0; role < kRoles; role++) {
    int other = member_of_role(stripe, role);
    if (!present(other)) continue;
    uint32_t found = members_[other].chunks[stripe][page].current();
    if (survivors == 0) incarnation = found;
    same = same && found == incarnation;
    survivors++;
  }
  if (survivors < kRoles - 2 || !same) {
    Content garbage;
    garbage.kind = Content::kGarbage;
    return garbage;
  }
  return incarnation_content(incarnation, slot);
}

Sector ArrayModel::content_sector(const Content& content) const {
  Sector sector{};
  switch (content.kind) {
    case Content::kZero:
      break;
    case Content::kSummary:
      sector = incarnations_[content.incarnation].summary_sector;
      break;
    case Content::kBlock:
      for (int w = 0; w < 64; w++) set_sector_word(sector, w, seed_word(content.block, content.tag, w));
      break;
    case Content::kGarbage:
      sector.fill(0xA5);
      break;
  }
  return sector;
}

void ArrayModel::issue_page(uint32_t stripe, int member, int page) {
  FlashPage& flash = members_[member].chunks[stripe][page];
  if (flash.has_pending) note("page written again before its last write was durable");
  PendingWrite write;
  write.id          = next_write_++;
  write.member      = member;
  write.stripe      = stripe;
  write.page        = page;
  write.incarnation = stripes_[stripe].incarnation;
  pending_[write.id] = write;
  flash.pending = write.incarnation;
  flash.has_pending = true;
  stripes_[stripe].outstanding.push_back(write.id);
}

void ArrayModel::issue_slot(uint32_t stripe, int slot) {
  int member = member_of_role(stripe, slot / kPagesPerChunk);
  if (present(member)) issue_page(stripe, member, slot % kPagesPerChunk);
}

void ArrayModel::drop_pending(int member) {
  for (auto it = pending_.begin(); it != pending_.end();) {
    if (it->second.member != member) {
      ++it;
      continue;
    }
    uint32_t id = it->first;
    if (!it->second.record) {
      members_[member].chunks[it->second.stripe][it->second.page].has_pending = false;
      auto& outstanding = stripes_[it->second.stripe].outstanding;
      outstanding.erase(std::remove(outstanding.begin(), outstanding.end(), id), outstanding.end());
    }
    membership_pending_.erase(std::remove(membership_pending_.begin(), membership_pending_.end(), id),
                              membership_pending_.end());
    it = pending_.erase(it);
  }
}

std::vector<uint32_t> ArrayModel::pending_writes() const {
  std::vector<uint32_t> ids;
  for (const auto& item : pending_) ids.push_back(item.first);
  std::sort(ids.begin(), ids.end());
  return ids;
}

const PendingWrite* ArrayModel::pending_write(uint32_t id) const {
  auto found = pending_.find(id);
  return found == pending_.end() ? nullptr : &found->second;
}

bool ArrayModel::make_durable(uint32_t id) {
  auto found = pending_.find(id);
  if (found == pending_.end()) return false;
  PendingWrite write = found->second;
  pending_.erase(found);

  if (write.record) {
    members_[write.member].record[write.copy] = write.sector;
    auto waited = std::find(membership_pending_.begin(), membership_pending_.end(), id);
    if (waited != membership_pending_.end()) {
      membership_pending_.erase(waited);
      if (membership_pending_.empty()) generation_answered();
    }
  } else {
    FlashPage& flash = members_[write.member].chunks[write.stripe][write.page];
    flash.durable = write.incarnation;
    flash.has_pending = false;
    auto& outstanding = stripes_[write.stripe].outstanding;
    outstanding.erase(std::remove(outstanding.begin(), outstanding.end(), id), outstanding.end());
  }
  settle();
  return true;
}

void ArrayModel::make_all_durable() {
  while (!pending_.empty()) make_durable(pending_writes().front());
}

void ArrayModel::make_stripe_durable(uint32_t stripe, int except_member) {
  for (uint32_t id : pending_writes()) {
    const PendingWrite* write = pending_write(id);
    if (write && !write->record && write->stripe == stripe && write->member != except_member) make_durable(id);
  }
}

// The record is rewritten on every present member, and no stripe commits
// until all of those writes are durable.
void ArrayModel::remove_member(int member) {
  if (!members_[member].attached) return;
  members_[member].attached = false;
  if (phase_ == Phase::kOff) return;

  bool in_flight = !membership_pending_.empty();
  drop_pending(member);
  if ((member_set_ >> member) & 1) {
    member_set_ &= static_cast<uint16_t>(~(1u << member));
    if (forming_) {
      phase_ = Phase::kFailed;
      note("member removed during the formation");
      return;
    }
    write_generation(in_flight ? generation_ + 2 : next_generation_, member_set_);
    note("member removed, membership generation raised");
  }
  settle();
}

// A mem reset answers the record writes in flight: each has landed, is torn
// or never reached the device. The generation is given up and the next one
// takes the same copy, so the copy of the durable generation is kept.
void ArrayModel::cut_record_writes(const std::function<bool(const PendingWrite&)>& lands, int torn_member) {
  bool in_flight = !membership_pending_.empty();
  for (uint32_t id : pending_writes()) {
    PendingWrite write = pending_[id];
    if (!write.record) continue;
    if (write.member == torn_member)
      members_[write.member].record[write.copy].fill(0xA5);
    else if (lands(write))
      members_[write.member].record[write.copy] = write.sector;
    pending_.erase(id);
  }
  membership_pending_.clear();
  if (in_flight && phase_ != Phase::kOff) {
    write_generation(generation_ == 1 ? 1 : generation_ + 2, member_set_);
    note("record writes cut, membership generation given up");
  }
  settle();
}

// One record write for every present member of the set
void ArrayModel::write_generation(uint64_t generation, uint16_t set) {
  generation_ = generation;
  membership_pending_.clear();
  for (int m = 0; m < kMemberPositions; m++) {
    if (!((set >> m) & 1) || !members_[m].attached) continue;
    MembershipRecord record;
    record.position       = m;
    record.generation     = generation;
    record.member_set     = set;
    record.array_identity = config_.array_identity;
    record.stripe_count   = config_.stripe_count;
    PendingWrite write;
    write.id     = next_write_++;
    write.member = m;
    write.record = true;
    write.copy   = static_cast<int>(generation & 1);
    write.sector = encode_membership(record);
    pending_[write.id] = write;
    membership_pending_.push_back(write.id);
  }
}

// Generation 1 only marks a formation, so generation 2 follows it
void ArrayModel::generation_answered() {
  durable_generation_ = generation_;
  next_generation_    = generation_ + 1;
  if (generation_ == 1) {
    write_generation(2, member_set_);
  } else {
    forming_ = false;
  }
}

void ArrayModel::attach_member(int member) {
  members_[member].attached = true;
}

// A blank device in the member's place, as while the board is off
void ArrayModel::erase_member(int member) {
  for (auto& chunk : members_[member].chunks) chunk = {};
  members_[member].record[0] = Sector{};
  members_[member].record[1] = Sector{};
}

// ----------------------------------------------------------------------------
// Placement
// ----------------------------------------------------------------------------
bool ArrayModel::relocation_only(int accumulator) const {
  int open = open_[accumulator];
  return open >= 0 && stripes_[open].relocation_only;
}

int ArrayModel::placed_count(int accumulator) const {
  int open = open_[accumulator];
  return open >= 0 ? stripes_[open].placed : 0;
}

int ArrayModel::allocate(int accumulator, bool for_host) {
  int after = static_cast<int>(free_ring_.size()) - 1;
  if (after < config_.carrier_reserve) return -1;
  bool relocation = after <= config_.carrier_reserve + config_.relocation_reserve;
  if (for_host && relocation) return -1;

  uint32_t index = free_ring_.front();
  free_ring_.pop_front();
  open_stripe_at(index, accumulator, relocation);
  return static_cast<int>(index);
}

// Slots on members outside the open mask are pads from the start and are
// never written. P and Q take them as zeros.
void ArrayModel::open_stripe_at(uint32_t stripe_index, int accumulator, bool relocation) {
  Stripe& stripe = stripes_[stripe_index];
  stripe = Stripe();
  stripe.state = StripeState::kOpen;
  stripe.relocation_only = relocation;
  stripe.accumulator = accumulator;
  stripe.open_mask = present_mask();
  stripe.incarnation = static_cast<uint32_t>(incarnations_.size());
  incarnations_.push_back(Incarnation());
  incarnations_.back().stripe = stripe_index;
  if (accumulator >= 0) open_[accumulator] = static_cast<int>(stripe_index);

  Entry pad;
  pad.kind = kEntryPad;
  for (int k = 0; k < kDataChunks; k++) {
    if ((stripe.open_mask >> member_of_role(stripe_index, k)) & 1) continue;
    while (stripe.chunk_pages[k] < chunk_capacity(k)) {
      int slot = k * kPagesPerChunk + stripe.chunk_pages[k]++;
      stripe.entries[slot] = pad;
      stripe.placed++;
    }
  }
}

bool ArrayModel::writes_stopped() const {
  int absent = 0;
  for (int m = 0; m < kArrayMembers; m++)
    if (!present(m)) absent++;
  return absent > 2;
}

// Explicit accumulator first, otherwise the fullest open stripe that takes
// the block, otherwise a new stripe in the lowest idle accumulator
int ArrayModel::choose_stripe(bool for_host, int accumulator) {
  if (accumulator >= 0) {
    int open = open_[accumulator];
    if (open < 0) return allocate(accumulator, for_host);
    if (for_host && stripes_[open].relocation_only) return -1;
    return open;
  }

  int best = -1;
  for (int a = 0; a < kAccumulators; a++) {
    int open = open_[a];
    if (open < 0 || (for_host && stripes_[open].relocation_only)) continue;
    if (best < 0 || stripes_[open].placed > stripes_[best].placed) best = open;
  }
  if (best >= 0) return best;

  for (int a = 0; a < kAccumulators; a++)
    if (open_[a] < 0) return allocate(a, for_host);
  return -1;
}

int ArrayModel::choose_chunk(const Stripe& stripe, int chunk) const {
  if (chunk >= 0) return (chunk < kDataChunks && stripe.chunk_pages[chunk] < chunk_capacity(chunk)) ? chunk : -1;
  for (int k = 0; k < kDataChunks; k++)
    if (stripe.chunk_pages[k] < chunk_capacity(k)) return k;
  return -1;
}

int ArrayModel::place_entry(uint32_t stripe_index, int chunk, const Entry& entry, const Content& content) {
  Stripe& stripe = stripes_[stripe_index];
  int slot = chunk * kPagesPerChunk + stripe.chunk_pages[chunk]++;
  stripe.entries[slot] = entry;
  stripe.placed++;
  if (counts_as_block(entry.kind)) stripe.has_blocks = true;
  incarnations_[stripe.incarnation].slots[slot] = content;
  issue_slot(stripe_index, slot);
  return slot;
}

bool ArrayModel::live_entry(uint32_t block) const {
  auto holds = [&](int index) {
    const Stripe& stripe = stripes_[index];
    for (const Entry& entry : stripe.entries)
      if (entry.live && entry.block == block && counts_as_block(entry.kind)) return true;
    return false;
  };
  for (int open : open_)
    if (open >= 0 && holds(open)) return true;
  for (uint32_t sealed : sealed_)
    if (holds(static_cast<int>(sealed))) return true;
  return false;
}

bool ArrayModel::try_place_host(uint32_t block, uint32_t tag, int accumulator, int chunk) {
  int target = choose_stripe(true, accumulator);
  if (target < 0) return false;
  int k = choose_chunk(stripes_[target], chunk);
  if (k < 0) return false;

  Stripe& stripe = stripes_[target];
  if (!stripe.has_oldest) {
    stripe.has_oldest = true;
    stripe.oldest = tag;
  }

  // Kill every live entry of the block in the open stripes
  for (int open : open_) {
    if (open < 0) continue;
    Stripe& other = stripes_[open];
    bool killed = false;
    for (Entry& entry : other.entries) {
      if (entry.live && entry.block == block && counts_as_block(entry.kind)) {
        entry.live = false;
        killed = true;
      }
    }
    if (killed && open != target && other.has_oldest && serial_less(other.oldest, stripe.oldest))
      stripe.oldest = other.oldest;
  }

  Entry entry;
  entry.block = block;
  entry.kind  = kEntryHost;
  entry.live  = true;
  entry.tag   = tag;
  Content content;
  content.kind  = Content::kBlock;
  content.block = block;
  content.tag   = tag;
  place_entry(static_cast<uint32_t>(target), k, entry, content);
  if (stripe.placed == kBlockSlots) seal(static_cast<uint32_t>(target), kStripeData);
  return true;
}

Place ArrayModel::host_write(uint32_t block, uint32_t tag, int accumulator, int chunk) {
  if (phase_ != Phase::kRunning || power_failed_ || writes_stopped()) return Place::kRefused;

  if (accumulator >= 0 || chunk >= 0) {
    if (!receive_queue_.empty() || !try_place_host(block, tag, accumulator, chunk)) return Place::kRefused;
    any_received_ = true;
    last_received_ = tag;
    settle();
    return Place::kPlaced;
  }

  any_received_ = true;
  last_received_ = tag;
  if (receive_queue_.empty() && try_place_host(block, tag, -1, -1)) {
    settle();
    return Place::kPlaced;
  }
  receive_queue_.push_back({block, tag});
  if (!space_low_) note("space low, host writes wait");
  space_low_ = true;
  settle();
  return Place::kWaiting;
}

int ArrayModel::relocate(uint32_t victim) {
  if (phase_ != Phase::kRunning || victim >= config_.stripe_count) return 0;
  const Stripe& stripe = stripes_[victim];
  if (stripe.state != StripeState::kRetired) return 0;

  int queued = 0;
  for (int slot = 0; slot < kBlockSlots; slot++) {
    const Entry& entry = stripe.entries[slot];
    if (!entry.live || !counts_as_block(entry.kind)) continue;
    TableEntry here{true, victim, slot};
    if (table_entry(entry.block) != here) continue;
    moves_.push_back({entry.block, here, read_slot(victim, slot)});
    queued++;
  }
  return queued;
}

Place ArrayModel::mover_step(int accumulator, int chunk) {
  if (moves_.empty()) return Place::kRefused;
  if (phase_ != Phase::kRunning || power_failed_) return Place::kWaiting;

  Move move = moves_.front();
  if (table_entry(move.block) != move.source || live_entry(move.block)) {
    moves_.pop_front();
    settle();
    return Place::kDropped;
  }

  int target = choose_stripe(false, accumulator);
  if (target < 0) return accumulator >= 0 ? Place::kRefused : Place::kWaiting;
  int k = choose_chunk(stripes_[target], chunk);
  if (k < 0) return Place::kRefused;
  moves_.pop_front();

  Entry entry;
  entry.block  = move.block;
  entry.kind   = kEntryRelocation;
  entry.live   = true;
  entry.source = move.source;
  place_entry(static_cast<uint32_t>(target), k, entry, move.content);
  if (stripes_[target].placed == kBlockSlots) seal(static_cast<uint32_t>(target), kStripeData);
  settle();
  return Place::kPlaced;
}

// ----------------------------------------------------------------------------
// Seal
// ----------------------------------------------------------------------------
void ArrayModel::fill_and_seal(uint32_t stripe_index) {
  Stripe& stripe = stripes_[stripe_index];
  Entry entry;
  entry.kind = kEntryPad;
  for (int k = 0; k < kDataChunks; k++)
    while (stripe.chunk_pages[k] < chunk_capacity(k)) place_entry(stripe_index, k, entry, Content());
}

void ArrayModel::seal(uint32_t stripe_index, StripeKind kind) {
  Stripe& stripe = stripes_[stripe_index];
  bool startup = phase_ == Phase::kStartupCarrier || phase_ == Phase::kReseal;
  stripe.sequence  = next_sequence_++;
  stripe.horizon   = startup ? startup_horizon_ : commit_horizon_;
  stripe.kind      = kind;
  stripe.seal_mask = stripe.open_mask & present_mask();

  // Summary from the frozen entries
  Summary summary;
  summary.stripe       = stripe_index;
  summary.sequence     = stripe.sequence;
  summary.horizon      = stripe.horizon;
  summary.present_mask = stripe.seal_mask;
  summary.kind         = kind;
  for (int slot = 0; slot < kBlockSlots; slot++) {
    const Entry& entry = stripe.entries[slot];
    summary.entries[slot].live  = entry.live;
    summary.entries[slot].kind  = entry.kind;
    summary.entries[slot].block = counts_as_block(entry.kind) ? entry.block : 0;
  }
  Incarnation& incarnation = incarnations_[stripe.incarnation];
  incarnation.summary_sector = encode_summary(summary);
  incarnation.slots[kSummarySlot].kind = Content::kSummary;
  incarnation.slots[kSummarySlot].incarnation = stripe.incarnation;
  issue_slot(stripe_index, kSummarySlot);

  // P and Q drain after the swap
  for (int role : {kRoleP, kRoleQ}) {
    int member = member_of_role(stripe_index, role);
    if (!present(member)) continue;
    for (int page = 0; page < kPagesPerChunk; page++) issue_page(stripe_index, member, page);
  }

  stripe.state = StripeState::kSealed;
  if (stripe.accumulator >= 0) open_[stripe.accumulator] = -1;
  stripe.accumulator = -1;
  sealed_.push_back(stripe_index);
  timer_elapsed_ = 0;
}

// Carriers and the start-up carrier take a free stripe and seal it at once
int ArrayModel::seal_fresh(StripeKind kind) {
  if (free_ring_.empty()) return -1;
  uint32_t index = free_ring_.front();
  free_ring_.pop_front();
  seal_in_place(index, kind);
  return static_cast<int>(index);
}

void ArrayModel::seal_in_place(uint32_t stripe_index, StripeKind kind) {
  open_stripe_at(stripe_index, -1, false);
  fill_and_seal(stripe_index);
  seal(stripe_index, kind);
}

void ArrayModel::flush() {
  if (phase_ != Phase::kRunning || power_failed_) return;
  if (any_received_) {
    host_flush_ = true;
    host_flush_target_ = last_received_;
  }
  flush_now();
}

bool ArrayModel::flush_done() const {
  if (!host_flush_) return true;
  return completed_valid_ && !serial_less(completed_tag_, host_flush_target_);
}

void ArrayModel::flush_now() {
  if (phase_ != Phase::kRunning || power_failed_) return;
  for (int a = 0; a < kAccumulators; a++) {
    int open = open_[a];
    if (open < 0 || stripes_[open].placed == 0) continue;
    fill_and_seal(static_cast<uint32_t>(open));
    seal(static_cast<uint32_t>(open), kStripeData);
  }
  flush_pending_ = true;
  settle();
}

void ArrayModel::advance_time(uint64_t microseconds) {
  while (microseconds > 0) {
    if (phase_ != Phase::kRunning || power_failed_ || !counting_blocks()) {
      timer_elapsed_ = 0;
      return;
    }
    uint64_t remaining = config_.flush_time_us - timer_elapsed_;
    if (microseconds < remaining) {
      timer_elapsed_ += microseconds;
      return;
    }
    microseconds -= remaining;
    timer_elapsed_ = 0;
    note("flush timer expired");
    flush_now();
  }
}

// ----------------------------------------------------------------------------
// Retirement
// ----------------------------------------------------------------------------
bool ArrayModel::committed(const Stripe& stripe) const {
  return stripe.state == StripeState::kSealed && stripe.outstanding.empty() && membership_pending_.empty();
}

void ArrayModel::drop_count(uint32_t stripe_index, uint64_t sequence) {
  Stripe& stripe = stripes_[stripe_index];
  stripe.valid_count--;
  stripe.record.valid_count = stripe.valid_count;
  if (stripe.valid_count == 0) stripe.emptied_by = sequence;
  if (stripe.valid_count < 0) {
    internal_error_ = true;
    note("valid count below zero");
  }
}

void ArrayModel::retire(uint32_t stripe_index) {
  Stripe& stripe = stripes_[stripe_index];
  sealed_.pop_front();

  int written = 0;
  for (int slot = 0; slot < kBlockSlots; slot++) {
    const Entry& entry = stripe.entries[slot];
    if (!entry.live || !counts_as_block(entry.kind)) continue;
    TableEntry here{true, stripe_index, slot};
    TableEntry old = table_entry(entry.block);
    if (entry.kind == kEntryRelocation && old != entry.source) {
      internal_error_ = true;
      char text[120];
      std::snprintf(text, sizeof text, "relocation of block %u in stripe %u found its source moved", entry.block,
                    stripe_index);
      note(text);
      continue;
    }
    table_[entry.block] = here;
    written++;
    if (old.mapped) drop_count(old.stripe, stripe.sequence);
  }

  stripe.valid_count = written;
  if (written == 0) stripe.emptied_by = stripe.sequence;
  stripe.record.sequence    = stripe.sequence;
  stripe.record.mask        = stripe.seal_mask & present_mask();
  stripe.record.valid_count = written;
  stripe.state = StripeState::kRetired;
  commit_horizon_ = stripe.sequence;
  if (stripe.horizon > acknowledged_) acknowledged_ = stripe.horizon;
}

bool ArrayModel::acknowledged(uint32_t stripe_index) const {
  const Stripe& stripe = stripes_[stripe_index];
  if (stripe.state != StripeState::kSealed && stripe.state != StripeState::kRetired) return false;
  return stripe.sequence <= acknowledged_;
}

bool ArrayModel::free_ready() {
  bool progress = false;
  for (uint32_t s = 0; s < config_.stripe_count; s++) {
    Stripe& stripe = stripes_[s];
    if (stripe.state != StripeState::kRetired || stripe.valid_count != 0) continue;
    if (stripe.sequence > acknowledged_ || stripe.emptied_by > acknowledged_ || stripe.reads > 0) continue;
    stripe.state = StripeState::kFree;
    stripe.record = StripeRecord();
    free_ring_.push_back(s);
    progress = true;
  }
  return progress;
}

bool ArrayModel::counting_blocks() const {
  for (uint32_t s = 0; s < config_.stripe_count; s++) {
    const Stripe& stripe = stripes_[s];
    if (!stripe.has_blocks) continue;
    if (stripe.state == StripeState::kOpen || stripe.state == StripeState::kSealed) return true;
    if (stripe.state == StripeState::kRetired && stripe.sequence > acknowledged_) return true;
  }
  return false;
}

void ArrayModel::update_completed() {
  if (power_failed_ || !any_received_) return;

  bool found = false;
  uint32_t oldest = 0;
  auto consider = [&](uint32_t tag) {
    if (!found || serial_less(tag, oldest)) oldest = tag;
    found = true;
  };
  for (uint32_t s = 0; s < config_.stripe_count; s++) {
    const Stripe& stripe = stripes_[s];
    if (!stripe.has_oldest) continue;
    bool outstanding = stripe.state == StripeState::kOpen || stripe.state == StripeState::kSealed ||
                       (stripe.state == StripeState::kRetired && stripe.sequence > acknowledged_);
    if (outstanding) consider(stripe.oldest);
  }
  for (const WaitingWrite& write : receive_queue_) consider(write.tag);

  uint32_t value = found ? oldest - 1 : last_received_;
  if (completed_valid_ && serial_less(value, completed_tag_)) {
    internal_error_ = true;
    note("completed tag would move back");
    return;
  }
  completed_valid_ = true;
  completed_tag_ = value;
}

void ArrayModel::settle() {
  bool progress = true;
  while (progress) {
    progress = false;

    // In-order retirement
    while (!power_failed_ && !sealed_.empty() && committed(stripes_[sealed_.front()])) {
      retire(sealed_.front());
      progress = true;
    }

    // Start-up steps 9 and 10
    if (!power_failed_ && sealed_.empty()) {
      if (phase_ == Phase::kStartupCarrier) {
        phase_ = Phase::kReseal;
        for (uint32_t s : stale_) seal_in_place(s, kStripeReseal);
        stale_.clear();
        progress = true;
      } else if (phase_ == Phase::kReseal) {
        // Every resealed stripe now holds H, so the step 8 stripe may be
        // rewritten when no free stripe is left
        phase_ = Phase::kFinalCarrier;
        if (seal_fresh(kStripeCarrier) < 0) {
          if (!config_.literal_startup && startup_carrier_ >= 0) {
            seal_in_place(static_cast<uint32_t>(startup_carrier_), kStripeCarrier);
          } else {
            phase_ = Phase::kFailed;
            note("start-up found no free stripe for its last carrier");
          }
        }
        progress = true;
      } else if (phase_ == Phase::kFinalCarrier) {
        phase_ = Phase::kRunning;
        note("start-up done");
        progress = true;
      }
    }

    // Flush step 2, the carrier
    if (flush_pending_ && !power_failed_ && phase_ == Phase::kRunning && commit_horizon_ >= highest_sealed()) {
      bool waiting = false;
      for (uint32_t s = 0; s < config_.stripe_count; s++) {
        const Stripe& stripe = stripes_[s];
        bool sealed = stripe.state == StripeState::kSealed || stripe.state == StripeState::kRetired;
        if (sealed && stripe.kind == kStripeData && stripe.sequence > acknowledged_) waiting = true;
      }
      if (!waiting) {
        flush_pending_ = false;
      } else if (seal_fresh(kStripeCarrier) >= 0) {
        flush_pending_ = false;
        progress = true;
      }
    }

    // Waiting host writes
    while (!power_failed_ && phase_ == Phase::kRunning && !receive_queue_.empty()) {
      const WaitingWrite& write = receive_queue_.front();
      if (!try_place_host(write.block, write.tag, -1, -1)) break;
      receive_queue_.pop_front();
      progress = true;
    }
    if (receive_queue_.empty()) space_low_ = false;

    if (free_ready()) progress = true;
  }

  if (!counting_blocks()) timer_elapsed_ = 0;
  update_completed();
}

// ----------------------------------------------------------------------------
// Reads
// ----------------------------------------------------------------------------
int ArrayModel::read_begin(uint32_t block) {
  if (phase_ != Phase::kRunning) return -1;
  int handle = next_read_++;
  TableEntry location = table_entry(block);
  reads_[handle] = {block, location};
  if (location.mapped) stripes_[location.stripe].reads++;
  return handle;
}

Content ArrayModel::read_end(int handle) {
  auto found = reads_.find(handle);
  if (found == reads_.end()) {
    Content garbage;
    garbage.kind = Content::kGarbage;
    return garbage;
  }
  ReadInFlight read = found->second;
  reads_.erase(found);
  if (!read.location.mapped) return Content();

  Content content = read_slot(read.location.stripe, read.location.slot);
  stripes_[read.location.stripe].reads--;
  settle();
  return content;
}

Content ArrayModel::read(uint32_t block) {
  return read_end(read_begin(block));
}

// ----------------------------------------------------------------------------
// Observation
// ----------------------------------------------------------------------------
bool ArrayModel::oldest_tag(uint32_t stripe, uint32_t* tag) const {
  if (!stripes_[stripe].has_oldest) return false;
  *tag = stripes_[stripe].oldest;
  return true;
}

StripeRecord ArrayModel::stripe_record(uint32_t stripe) const {
  return stripes_[stripe].record;
}

SummaryEntry ArrayModel::entry(uint32_t stripe, int slot) const {
  const Entry& entry = stripes_[stripe].entries[slot];
  SummaryEntry result;
  result.live  = entry.live;
  result.kind  = entry.kind;
  result.block = entry.block;
  return result;
}

TableEntry ArrayModel::table_entry(uint32_t block) const {
  auto found = table_.find(block);
  return found == table_.end() ? TableEntry{} : found->second;
}

bool ArrayModel::durable_summary(uint32_t stripe, Summary* summary) const {
  int member = member_of_role(stripe, kSummarySlot / kPagesPerChunk);
  uint32_t incarnation = members_[member].chunks[stripe][kSummarySlot % kPagesPerChunk].durable;
  if (incarnation == 0) return false;
  Content content = incarnations_[incarnation].slots[kSummarySlot];
  if (content.kind != Content::kSummary) return false;
  return decode_summary(incarnations_[incarnation].summary_sector, stripe, summary) == kSectorGood;
}

// Parity holds when every present member's pages of the stripe come from
// one incarnation, because P and Q were drained from that incarnation.
bool ArrayModel::parity_consistent(uint32_t stripe) const {
  bool first = true;
  uint32_t incarnation = 0;
  for (int role = 0; role < kRoles; role++) {
    int member = member_of_role(stripe, role);
    if (!present(member)) continue;
    for (int page = 0; page < kPagesPerChunk; page++) {
      uint32_t found = members_[member].chunks[stripe][page].durable;
      if (first) incarnation = found;
      if (found != incarnation) return false;
      first = false;
    }
  }
  return true;
}

}  // namespace ref
