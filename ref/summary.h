// ============================================================================
// summary.h : summary, membership record, table and stripe record
// ============================================================================
#pragma once

#include <array>
#include <cstdint>

namespace ref {

constexpr int      kBlockSlots       = 39;
constexpr int      kSummarySlot      = 39;
constexpr int      kSlots            = 40;
constexpr uint32_t kSummaryMagic     = 0x42525301u;
constexpr uint32_t kMembershipMagic  = 0x42524D01u;
constexpr uint64_t kSequenceMask     = (1ULL << 48) - 1;
constexpr uint32_t kBlockMask        = (1u << 25) - 1;
constexpr uint32_t kStripeMask       = (1u << 20) - 1;
constexpr uint32_t kLogicalBlocks    = 29360128u;

enum EntryKind : uint8_t {
  kEntryEmpty      = 0,
  kEntryHost       = 1,
  kEntryRelocation = 2,
  kEntryPad        = 3,
};

enum StripeKind : uint8_t {
  kStripeData    = 0,
  kStripeCarrier = 1,
  kStripeReseal  = 2,
  kStripeStartup = 3,
};

// Outcome of a sector check, in the order the fields are tested
enum SectorCheck : int {
  kSectorGood        = 0,
  kSectorBadMagic    = 1,
  kSectorBadCrc      = 2,
  kSectorBadIndex    = 3,
  kSectorBadReserved = 4,
};

using Sector = std::array<uint8_t, 512>;

struct SummaryEntry {
  bool      live  = false;
  EntryKind kind  = kEntryEmpty;
  uint32_t  block = 0;
};

struct Summary {
  uint32_t     stripe       = 0;
  uint64_t     sequence     = 0;
  uint64_t     horizon      = 0;
  uint16_t     present_mask = 0;
  StripeKind   kind         = kStripeData;
  SummaryEntry entries[kBlockSlots];
};

struct MembershipRecord {
  int      position       = 0;
  uint64_t generation     = 0;
  uint16_t member_set     = 0;
  uint64_t array_identity = 0;
  uint32_t stripe_count   = 0;
};

struct TableEntry {
  bool     mapped = false;
  uint32_t stripe = 0;
  int      slot   = 0;

  bool operator==(const TableEntry& other) const {
    return mapped == other.mapped && (!mapped || (stripe == other.stripe && slot == other.slot));
  }
  bool operator!=(const TableEntry& other) const { return !(*this == other); }
};

struct StripeRecord {
  uint64_t sequence    = 0;
  uint16_t mask        = 0;
  int      valid_count = 0;
};

// Sector words, little-endian
uint64_t sector_word(const Sector& sector, int word);
void     set_sector_word(Sector& sector, int word, uint64_t value);

uint32_t     pack_entry(const SummaryEntry& entry);
SummaryEntry unpack_entry(uint32_t word);

Sector      encode_summary(const Summary& summary);
SectorCheck decode_summary(const Sector& sector, uint32_t expected_stripe, Summary* summary);
SectorCheck check_summary_reserved(const Sector& sector);

Sector      encode_membership(const MembershipRecord& record);
SectorCheck decode_membership(const Sector& sector, int expected_position, MembershipRecord* record);

uint32_t   pack_table_entry(const TableEntry& entry);
TableEntry unpack_table_entry(uint32_t word);

void         pack_stripe_record(const StripeRecord& record, uint32_t* word0, uint32_t* word1);
StripeRecord unpack_stripe_record(uint32_t word0, uint32_t word1);

}  // namespace ref
