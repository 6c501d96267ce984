// ============================================================================
// dpi.cpp : DPI-C entry points for the testbench
// ============================================================================
#include <svdpi.h>

#include <memory>
#include <string>

#include "array_model.h"
#include "crc32.h"
#include "gf256.h"
#include "parity.h"
#include "scoreboard.h"
#include "secded.h"
#include "summary.h"

using namespace ref;

namespace {

uint64_t get_word(const svBitVecVal* vector, int word) {
  return static_cast<uint64_t>(vector[2 * word]) | (static_cast<uint64_t>(vector[2 * word + 1]) << 32);
}

void put_word(svBitVecVal* vector, int word, uint64_t value) {
  vector[2 * word] = static_cast<svBitVecVal>(value);
  vector[2 * word + 1] = static_cast<svBitVecVal>(value >> 32);
}

Sector get_sector(const svBitVecVal* vector) {
  Sector sector;
  for (int i = 0; i < 512; i++) sector[i] = static_cast<uint8_t>(vector[i / 4] >> (8 * (i % 4)));
  return sector;
}

void put_sector(svBitVecVal* vector, const Sector& sector) {
  for (int i = 0; i < 128; i++)
    vector[i] = static_cast<svBitVecVal>(sector[4 * i] | (sector[4 * i + 1] << 8) | (sector[4 * i + 2] << 16) |
                                         (static_cast<uint32_t>(sector[4 * i + 3]) << 24));
}

Scoreboard& board() {
  static Scoreboard instance;
  return instance;
}

std::unique_ptr<StartupRebuild>& rebuild() {
  static std::unique_ptr<StartupRebuild> instance;
  return instance;
}

}  // namespace

extern "C" {

// ----------------------------------------------------------------------------
// GF(2^8) and parity
// ----------------------------------------------------------------------------
int ref_gf_mul(int a, int b) {
  return gf_mul(static_cast<uint8_t>(a), static_cast<uint8_t>(b));
}

int ref_gf_inverse(int a) {
  return gf_inverse(static_cast<uint8_t>(a));
}

int ref_q_coefficient(int chunk) {
  return q_coefficient(chunk);
}

// data is bit [639:0], chunk k in bits 64k+63:64k
void ref_pq_word(const svBitVecVal* data, svBitVecVal* p, svBitVecVal* q) {
  uint64_t words[kDataChunks];
  for (int k = 0; k < kDataChunks; k++) words[k] = get_word(data, k);
  uint64_t p_word, q_word;
  compute_pq_words(words, &p_word, &q_word);
  put_word(p, 0, p_word);
  put_word(q, 0, q_word);
}

// chunks and solved are bit [767:0] in role order: data 0 to 9, P, Q
int ref_solve_word(const svBitVecVal* chunks, int missing_first, int missing_second, svBitVecVal* solved) {
  uint64_t words[kRoles];
  for (int r = 0; r < kRoles; r++) words[r] = get_word(chunks, r);
  if (!solve_words(words, missing_first, missing_second)) return 0;
  for (int r = 0; r < kRoles; r++) put_word(solved, r, words[r]);
  return 1;
}

int ref_data_member(int stripe, int chunk) {
  return data_member(stripe % kArrayMembers, chunk);
}

int ref_p_member(int stripe) {
  return p_member(stripe % kArrayMembers);
}

int ref_q_member(int stripe) {
  return q_member(stripe % kArrayMembers);
}

// ----------------------------------------------------------------------------
// SECDED and CRC
// ----------------------------------------------------------------------------
int ref_secded_encode(long long data) {
  return secded_encode(static_cast<uint64_t>(data));
}

// word is bit [71:0], {check, data}
void ref_secded_decode(const svBitVecVal* word, long long* data, int* corrected, int* uncorrectable) {
  SecdedResult result = secded_decode(get_word(word, 0), static_cast<uint8_t>(word[2] & 0xFF));
  *data = static_cast<long long>(result.data);
  *corrected = result.corrected;
  *uncorrectable = result.uncorrectable;
}

int ref_crc32_word(int crc, int word) {
  return static_cast<int>(crc32_word(static_cast<uint32_t>(crc), static_cast<uint32_t>(word)));
}

// ----------------------------------------------------------------------------
// Sectors and SDRAM words
// ----------------------------------------------------------------------------
// entries is bit [1247:0], slot i in bits 32i+31:32i
void ref_summary_build(int stripe, long long sequence, long long horizon, int mask, int kind,
                       const svBitVecVal* entries, svBitVecVal* sector) {
  Summary summary;
  summary.stripe       = static_cast<uint32_t>(stripe);
  summary.sequence     = static_cast<uint64_t>(sequence);
  summary.horizon      = static_cast<uint64_t>(horizon);
  summary.present_mask = static_cast<uint16_t>(mask);
  summary.kind         = static_cast<StripeKind>(kind & 3);
  for (int slot = 0; slot < kBlockSlots; slot++) summary.entries[slot] = unpack_entry(entries[slot]);
  put_sector(sector, encode_summary(summary));
}

int ref_summary_check(const svBitVecVal* sector, int stripe) {
  return decode_summary(get_sector(sector), static_cast<uint32_t>(stripe), nullptr);
}

int ref_summary_decode(const svBitVecVal* sector, int stripe, long long* sequence, long long* horizon, int* mask,
                       int* kind, svBitVecVal* entries) {
  Summary summary;
  int check = decode_summary(get_sector(sector), static_cast<uint32_t>(stripe), &summary);
  if (check != kSectorGood) return check;
  *sequence = static_cast<long long>(summary.sequence);
  *horizon = static_cast<long long>(summary.horizon);
  *mask = summary.present_mask;
  *kind = summary.kind;
  for (int slot = 0; slot < kBlockSlots; slot++) entries[slot] = pack_entry(summary.entries[slot]);
  return check;
}

void ref_membership_build(int position, long long generation, int member_set, long long identity,
                          int stripe_count, svBitVecVal* sector) {
  MembershipRecord record;
  record.position       = position;
  record.generation     = static_cast<uint64_t>(generation);
  record.member_set     = static_cast<uint16_t>(member_set);
  record.array_identity = static_cast<uint64_t>(identity);
  record.stripe_count   = static_cast<uint32_t>(stripe_count);
  put_sector(sector, encode_membership(record));
}

int ref_membership_check(const svBitVecVal* sector, int position) {
  return decode_membership(get_sector(sector), position, nullptr);
}

int ref_table_entry(int mapped, int stripe, int slot) {
  return static_cast<int>(pack_table_entry(TableEntry{mapped != 0, static_cast<uint32_t>(stripe), slot}));
}

void ref_stripe_record(long long sequence, int mask, int count, int* word0, int* word1) {
  StripeRecord record;
  record.sequence = static_cast<uint64_t>(sequence);
  record.mask = static_cast<uint16_t>(mask);
  record.valid_count = count;
  uint32_t low, high;
  pack_stripe_record(record, &low, &high);
  *word0 = static_cast<int>(low);
  *word1 = static_cast<int>(high);
}

// ----------------------------------------------------------------------------
// Data seeds
// ----------------------------------------------------------------------------
long long ref_seed_word(int block, int tag, int word) {
  return static_cast<long long>(seed_word(static_cast<uint32_t>(block), static_cast<uint32_t>(tag), word));
}

int ref_seed_decode(int word, long long data, int* block, int* tag) {
  uint32_t b, t;
  int good = seed_decode(word, static_cast<uint64_t>(data), &b, &t);
  *block = static_cast<int>(b);
  *tag = static_cast<int>(t);
  return good;
}

// ----------------------------------------------------------------------------
// Scoreboard
// ----------------------------------------------------------------------------
void ref_sb_reset() {
  board().reset();
}

void ref_sb_host_write(int block, int tag) {
  board().host_write(static_cast<uint32_t>(block), static_cast<uint32_t>(tag));
}

int ref_sb_completion(int tag) {
  return board().completion(static_cast<uint32_t>(tag));
}

int ref_sb_read_issue(int block) {
  return board().read_issue(static_cast<uint32_t>(block));
}

// page is bit [32767:0], core word w in bits 64w+63:64w
int ref_sb_read_check(int handle, const svBitVecVal* page) {
  uint64_t words[kPageWords];
  for (int w = 0; w < kPageWords; w++) words[w] = get_word(page, w);
  return board().read_result(handle, decode_page(words));
}

void ref_sb_power_cut() {
  board().power_cut();
}

int ref_sb_start_up() {
  return board().start_up();
}

int ref_sb_block_count() {
  return static_cast<int>(board().blocks().size());
}

int ref_sb_block_at(int index) {
  std::vector<uint32_t> blocks = board().blocks();
  return index >= 0 && index < static_cast<int>(blocks.size()) ? static_cast<int>(blocks[index]) : -1;
}

int ref_sb_error_count() {
  return board().error_count();
}

const char* ref_sb_last_error() {
  return board().last_error().c_str();
}

// ----------------------------------------------------------------------------
// Start-up check from the sectors on the member models
// ----------------------------------------------------------------------------
void ref_su_begin(int stripe_count) {
  rebuild().reset(new StartupRebuild(static_cast<uint32_t>(stripe_count)));
}

void ref_su_membership(int member, int attached, const svBitVecVal* even, const svBitVecVal* odd) {
  Sector even_sector = get_sector(even);
  Sector odd_sector = get_sector(odd);
  rebuild()->add_membership(member, attached != 0, &even_sector, &odd_sector);
}

void ref_su_summary(int stripe, int readable, const svBitVecVal* sector) {
  if (!readable) {
    rebuild()->add_summary(static_cast<uint32_t>(stripe), nullptr);
    return;
  }
  Sector copy = get_sector(sector);
  rebuild()->add_summary(static_cast<uint32_t>(stripe), &copy);
}

int ref_su_finish(long long* horizon, long long* highest) {
  bool found = rebuild()->choose_membership();
  rebuild()->finish();
  *horizon = static_cast<long long>(rebuild()->horizon());
  *highest = static_cast<long long>(rebuild()->highest_sequence());
  return found;
}

// Members of the set that start-up trusts
int ref_su_member_set() {
  return rebuild()->member_set() & rebuild()->trusted();
}

int ref_su_table_entry(int block) {
  return static_cast<int>(pack_table_entry(rebuild()->entry(static_cast<uint32_t>(block))));
}

int ref_su_stale(int stripe) {
  return rebuild()->stale(static_cast<uint32_t>(stripe));
}

int ref_su_valid_count(int stripe) {
  return rebuild()->record(static_cast<uint32_t>(stripe)).valid_count;
}

void ref_su_stripe_record(int stripe, int* word0, int* word1) {
  uint32_t low, high;
  pack_stripe_record(rebuild()->record(static_cast<uint32_t>(stripe)), &low, &high);
  *word0 = static_cast<int>(low);
  *word1 = static_cast<int>(high);
}

int ref_su_free_count() {
  return static_cast<int>(rebuild()->free_ring().size());
}

int ref_su_free_at(int index) {
  const std::vector<uint32_t>& ring = rebuild()->free_ring();
  return index >= 0 && index < static_cast<int>(ring.size()) ? static_cast<int>(ring[index]) : -1;
}

}  // extern "C"
