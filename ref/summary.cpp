// ============================================================================
// summary.cpp : sector and SDRAM word packing
// ============================================================================
#include "summary.h"

#include "crc32.h"

namespace ref {

constexpr int kCrcWord    = 63;
constexpr int kCrcBytes   = 504;
constexpr int kEntryWord  = 4;

uint64_t sector_word(const Sector& sector, int word) {
  uint64_t value = 0;
  for (int b = 0; b < 8; b++) value |= static_cast<uint64_t>(sector[8 * word + b]) << (8 * b);
  return value;
}

void set_sector_word(Sector& sector, int word, uint64_t value) {
  for (int b = 0; b < 8; b++) sector[8 * word + b] = static_cast<uint8_t>(value >> (8 * b));
}

namespace {

void seal_crc(Sector& sector) {
  set_sector_word(sector, kCrcWord, crc32(sector.data(), kCrcBytes));
}

bool crc_good(const Sector& sector) {
  return sector_word(sector, kCrcWord) == crc32(sector.data(), kCrcBytes);
}

}  // namespace

// ----------------------------------------------------------------------------
// Summary
// ----------------------------------------------------------------------------
uint32_t pack_entry(const SummaryEntry& entry) {
  return (entry.live ? 0x80000000u : 0u) | (static_cast<uint32_t>(entry.kind & 3) << 29) |
         (entry.block & kBlockMask);
}

SummaryEntry unpack_entry(uint32_t word) {
  SummaryEntry entry;
  entry.live  = (word >> 31) & 1;
  entry.kind  = static_cast<EntryKind>((word >> 29) & 3);
  entry.block = word & kBlockMask;
  return entry;
}

Sector encode_summary(const Summary& summary) {
  Sector sector{};
  set_sector_word(sector, 0, kSummaryMagic | (static_cast<uint64_t>(summary.stripe & kStripeMask) << 32));
  set_sector_word(sector, 1, summary.sequence & kSequenceMask);
  set_sector_word(sector, 2, summary.horizon & kSequenceMask);
  set_sector_word(sector, 3, (summary.present_mask & 0x1FFFu) | (static_cast<uint64_t>(summary.kind & 3) << 16));
  for (int slot = 0; slot < kBlockSlots; slot++) {
    int word = kEntryWord + slot / 2;
    uint64_t value = sector_word(sector, word);
    value |= static_cast<uint64_t>(pack_entry(summary.entries[slot])) << (32 * (slot % 2));
    set_sector_word(sector, word, value);
  }
  seal_crc(sector);
  return sector;
}

SectorCheck decode_summary(const Sector& sector, uint32_t expected_stripe, Summary* summary) {
  uint64_t word0 = sector_word(sector, 0);
  if ((word0 & 0xFFFFFFFFu) != kSummaryMagic) return kSectorBadMagic;
  if (!crc_good(sector)) return kSectorBadCrc;
  if (((word0 >> 32) & kStripeMask) != (expected_stripe & kStripeMask)) return kSectorBadIndex;

  if (summary) {
    summary->stripe       = static_cast<uint32_t>((word0 >> 32) & kStripeMask);
    summary->sequence     = sector_word(sector, 1) & kSequenceMask;
    summary->horizon      = sector_word(sector, 2) & kSequenceMask;
    summary->present_mask = static_cast<uint16_t>(sector_word(sector, 3) & 0x1FFF);
    summary->kind         = static_cast<StripeKind>((sector_word(sector, 3) >> 16) & 3);
    for (int slot = 0; slot < kBlockSlots; slot++) {
      uint64_t word = sector_word(sector, kEntryWord + slot / 2);
      summary->entries[slot] = unpack_entry(static_cast<uint32_t>(word >> (32 * (slot % 2))));
    }
  }
  return kSectorGood;
}

// Start-up keeps a summary on magic, CRC and index alone. This stricter check
// is for the tests and the testbench.
SectorCheck check_summary_reserved(const Sector& sector) {
  if ((sector_word(sector, 0) >> 52) != 0) return kSectorBadReserved;
  if ((sector_word(sector, 1) >> 48) != 0) return kSectorBadReserved;
  if ((sector_word(sector, 2) >> 48) != 0) return kSectorBadReserved;
  if ((sector_word(sector, 3) & ~0x31FFFULL) != 0) return kSectorBadReserved;
  for (int slot = 0; slot < kBlockSlots; slot++) {
    uint32_t word = static_cast<uint32_t>(sector_word(sector, kEntryWord + slot / 2) >> (32 * (slot % 2)));
    SummaryEntry entry = unpack_entry(word);
    if (word & 0x1E000000u) return kSectorBadReserved;
    if (entry.live && (entry.kind == kEntryEmpty || entry.kind == kEntryPad)) return kSectorBadReserved;
  }
  if ((sector_word(sector, 23) >> 32) != 0) return kSectorBadReserved;
  for (int word = 24; word < kCrcWord; word++)
    if (sector_word(sector, word) != 0) return kSectorBadReserved;
  if ((sector_word(sector, kCrcWord) >> 32) != 0) return kSectorBadReserved;
  return kSectorGood;
}

// ----------------------------------------------------------------------------
// Membership record
// ----------------------------------------------------------------------------
Sector encode_membership(const MembershipRecord& record) {
  Sector sector{};
  set_sector_word(sector, 0, kMembershipMagic | (static_cast<uint64_t>(record.position & 0xF) << 32));
  set_sector_word(sector, 1, record.generation & kSequenceMask);
  set_sector_word(sector, 2, record.member_set & 0x1FFFu);
  set_sector_word(sector, 3, record.array_identity);
  set_sector_word(sector, 4, record.stripe_count & 0x1FFFFFu);
  seal_crc(sector);
  return sector;
}

SectorCheck decode_membership(const Sector& sector, int expected_position, MembershipRecord* record) {
  uint64_t word0 = sector_word(sector, 0);
  if ((word0 & 0xFFFFFFFFu) != kMembershipMagic) return kSectorBadMagic;
  if (!crc_good(sector)) return kSectorBadCrc;
  if (static_cast<int>((word0 >> 32) & 0xF) != expected_position) return kSectorBadIndex;

  if (record) {
    record->position       = static_cast<int>((word0 >> 32) & 0xF);
    record->generation     = sector_word(sector, 1) & kSequenceMask;
    record->member_set     = static_cast<uint16_t>(sector_word(sector, 2) & 0x1FFF);
    record->array_identity = sector_word(sector, 3);
    record->stripe_count   = static_cast<uint32_t>(sector_word(sector, 4) & 0x1FFFFFu);
  }
  return kSectorGood;
}

// ----------------------------------------------------------------------------
// SDRAM words
// ----------------------------------------------------------------------------
uint32_t pack_table_entry(const TableEntry& entry) {
  if (!entry.mapped) return 0;
  return 0x80000000u | ((entry.stripe & kStripeMask) << 6) | (static_cast<uint32_t>(entry.slot) & 0x3F);
}

TableEntry unpack_table_entry(uint32_t word) {
  TableEntry entry;
  entry.mapped = (word >> 31) & 1;
  entry.stripe = (word >> 6) & kStripeMask;
  entry.slot   = static_cast<int>(word & 0x3F);
  return entry;
}

void pack_stripe_record(const StripeRecord& record, uint32_t* word0, uint32_t* word1) {
  *word0 = static_cast<uint32_t>(record.sequence);
  *word1 = (static_cast<uint32_t>(record.mask & 0x1FFF) << 19) |
           (static_cast<uint32_t>(record.valid_count & 0x3F) << 13) |
           static_cast<uint32_t>((record.sequence >> 32) & 0x1FFF);
}

StripeRecord unpack_stripe_record(uint32_t word0, uint32_t word1) {
  StripeRecord record;
  record.sequence    = word0 | (static_cast<uint64_t>(word1 & 0x1FFF) << 32);
  record.mask        = static_cast<uint16_t>(word1 >> 19);
  record.valid_count = static_cast<int>((word1 >> 13) & 0x3F);
  return record;
}

}  // namespace ref
