// ============================================================================
// test_main.cpp : reference model unit and scenario tests
// ============================================================================
#include <cstdio>
#include <cstdlib>
#include <algorithm>
#include <cstring>
#include <functional>
#include <random>
#include <string>
#include <vector>

#include "array_model.h"
#include "crc32.h"
#include "gf256.h"
#include "parity.h"
#include "scoreboard.h"
#include "secded.h"
#include "summary.h"

using namespace ref;

// ----------------------------------------------------------------------------
// Test harness
// ----------------------------------------------------------------------------
namespace {

struct TestCase {
  const char*           name;
  std::function<void()> body;
};

std::vector<TestCase>& registry() {
  static std::vector<TestCase> tests;
  return tests;
}

struct Register {
  Register(const char* name, std::function<void()> body) { registry().push_back({name, body}); }
};

int         failures_in_test = 0;
std::string first_failure;

void record_check(bool condition, const char* text, int line) {
  if (condition) return;
  if (failures_in_test++ == 0) first_failure = std::string(text) + " (line " + std::to_string(line) + ")";
}

}  // namespace

#define TEST(name)                                    \
  static void test_##name();                          \
  static Register register_##name(#name, test_##name); \
  static void test_##name()

#define CHECK(condition) record_check((condition), #condition, __LINE__)

// ----------------------------------------------------------------------------
// Scenario utilities
// ----------------------------------------------------------------------------
namespace {

bool all_land(const PendingWrite&) { return true; }
bool none_land(const PendingWrite&) { return false; }

void finish_startup(ArrayModel& model) {
  for (int round = 0; round < 8 && !model.ready(); round++) model.make_all_durable();
}

ArrayModel booted(uint32_t stripes = 32) {
  ModelConfig config;
  config.stripe_count = stripes;
  ArrayModel model(config);
  finish_startup(model);
  return model;
}

// Flush, make everything durable, and repeat until quiet
void drain(ArrayModel& model) {
  for (int round = 0; round < 6; round++) {
    model.flush();
    model.make_all_durable();
  }
}

uint32_t read_tag(ArrayModel& model, uint32_t block, bool* zero = nullptr) {
  Content content = model.read(block);
  if (zero) *zero = content.kind == Content::kZero;
  return content.kind == Content::kBlock && content.block == block ? content.tag : 0xDEADBEEFu;
}

void restart(ArrayModel& model, const std::function<bool(const PendingWrite&)>& lands) {
  model.power_cut(lands);
  model.start_up();
  finish_startup(model);
}

}  // namespace

// ============================================================================
// GF(2^8)
// ============================================================================
TEST(gf_field_axioms) {
  for (int a = 0; a < 256; a++) {
    CHECK(gf_mul(static_cast<uint8_t>(a), 1) == a);
    CHECK(gf_mul(static_cast<uint8_t>(a), 0) == 0);
    if (a) CHECK(gf_mul(static_cast<uint8_t>(a), gf_inverse(static_cast<uint8_t>(a))) == 1);
    for (int b = 0; b < 256; b++) {
      uint8_t x = static_cast<uint8_t>(a), y = static_cast<uint8_t>(b);
      CHECK(gf_mul(x, y) == gf_mul(y, x));
      CHECK(gf_mul(x, y) == gf_mul_shift(x, y));
    }
  }
  std::mt19937 random(7);
  for (int i = 0; i < 20000; i++) {
    uint8_t a = random() & 0xFF, b = random() & 0xFF, c = random() & 0xFF;
    CHECK(gf_mul(gf_mul(a, b), c) == gf_mul(a, gf_mul(b, c)));
    CHECK(gf_mul(a, b ^ c) == (gf_mul(a, b) ^ gf_mul(a, c)));
  }
  // 2 generates the whole multiplicative group
  int order = 1;
  for (uint8_t value = kGenerator; value != 1; value = gf_mul(value, kGenerator)) order++;
  CHECK(order == 255);
}

TEST(gf_known_products) {
  CHECK(gf_mul(0x02, 0x80) == 0x1D);
  CHECK(gf_mul(0x53, 0xCA) == 0x8F);
  CHECK(gf_mul(0xFF, 0xFF) == 0xE2);
  CHECK(gf_mul(0x1D, 0x1D) == 0x4C);
  CHECK(gf_mul(0x80, 0x80) == 0x13);
  CHECK(gf_mul(0x12, 0x34) == 0x0F);
  CHECK(gf_inverse(0x53) == 0x8C);
  const uint8_t expected[10] = {0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40, 0x80, 0x1D, 0x3A};
  for (int k = 0; k < 10; k++) CHECK(q_coefficient(k) == expected[k]);
}

// ============================================================================
// Parity
// ============================================================================
TEST(parity_rotation) {
  for (uint32_t s = 0; s < 48; s++) {
    int rotation = static_cast<int>(s % 12);
    CHECK(p_member(rotation) == static_cast<int>(s % 12));
    CHECK(q_member(rotation) == static_cast<int>((s + 1) % 12));
    bool used[12] = {};
    for (int role = 0; role < kRoles; role++) {
      int member = member_of_role(s, role);
      CHECK(!used[member]);
      used[member] = true;
      CHECK(role_of_member(s, member) == role);
    }
    for (int k = 0; k < 10; k++) CHECK(data_member(rotation, k) == static_cast<int>((s + 2 + k) % 12));
  }
}

TEST(parity_known_answer) {
  uint8_t data[10][8];
  const uint8_t* pointers[10];
  for (int k = 0; k < 10; k++) {
    for (int i = 0; i < 8; i++) data[k][i] = static_cast<uint8_t>(0x11 * (k + 1) + 7 * i);
    pointers[k] = data[k];
  }
  uint8_t p[8], q[8];
  compute_pq(pointers, 8, p, q);
  const uint8_t expected_p[8] = {0xBB, 0x91, 0x27, 0x11, 0x8B, 0xF1, 0xAF, 0x11};
  const uint8_t expected_q[8] = {0xF5, 0x3D, 0x75, 0x93, 0xBD, 0x3C, 0xDA, 0x67};
  CHECK(std::memcmp(p, expected_p, 8) == 0);
  CHECK(std::memcmp(q, expected_q, 8) == 0);

  // One data byte of 1 in chunk k gives Q = g^k
  for (int k = 0; k < 10; k++) {
    uint64_t words[10] = {};
    words[k] = 1;
    uint64_t pw, qw;
    compute_pq_words(words, &pw, &qw);
    CHECK(pw == 1);
    CHECK(qw == q_coefficient(k));
  }
}

TEST(parity_solve_every_pair) {
  std::mt19937 random(11);
  const size_t length = 256;
  for (int trial = 0; trial < 4; trial++) {
    std::vector<std::vector<uint8_t>> original(kRoles, std::vector<uint8_t>(length));
    for (int k = 0; k < kDataChunks; k++)
      for (auto& byte : original[k]) byte = static_cast<uint8_t>(random());
    const uint8_t* data[kDataChunks];
    for (int k = 0; k < kDataChunks; k++) data[k] = original[k].data();
    compute_pq(data, length, original[kRoleP].data(), original[kRoleQ].data());

    for (int first = -1; first < kRoles; first++) {
      for (int second = first + 1; second < kRoles; second++) {
        auto work = original;
        uint8_t* chunks[kRoles];
        for (int r = 0; r < kRoles; r++) chunks[r] = work[r].data();
        for (int role : {first, second})
          if (role >= 0) std::fill(work[role].begin(), work[role].end(), 0x5A);
        CHECK(solve(chunks, length, first, second));
        CHECK(work == original);
      }
      auto work = original;
      uint8_t* chunks[kRoles];
      for (int r = 0; r < kRoles; r++) chunks[r] = work[r].data();
      if (first >= 0) std::fill(work[first].begin(), work[first].end(), 0xC3);
      CHECK(solve(chunks, length, first, -1));
      CHECK(work == original);
    }
  }
  uint64_t words[kRoles] = {};
  CHECK(!solve_words(words, 3, 3));
  CHECK(!solve_words(words, 12, -1));
}

// ============================================================================
// SECDED and CRC
// ============================================================================
TEST(secded_known_answer) {
  CHECK(secded_encode(0) == 0x00);
  CHECK(secded_encode(1) == 0x83);
  CHECK(secded_encode(0xFFFFFFFFFFFFFFFFULL) == 0xFF);
  CHECK(secded_encode(0x0123456789ABCDEFULL) == 0x9C);
  CHECK(secded_encode(0x8000000000000000ULL) == 0xC7);
  CHECK(secded_position(0) == 3);
  CHECK(secded_position(63) == 71);
}

TEST(secded_single_error_every_bit) {
  std::mt19937_64 random(3);
  for (int trial = 0; trial < 64; trial++) {
    uint64_t data = trial == 0 ? 0 : random();
    uint8_t check = secded_encode(data);
    SecdedResult clean = secded_decode(data, check);
    CHECK(clean.data == data && !clean.corrected && !clean.uncorrectable);
    for (int bit = 0; bit < 72; bit++) {
      uint64_t bad_data = bit < 64 ? data ^ (1ULL << bit) : data;
      uint8_t bad_check = bit < 64 ? check : static_cast<uint8_t>(check ^ (1u << (bit - 64)));
      SecdedResult result = secded_decode(bad_data, bad_check);
      CHECK(result.data == data);
      CHECK(result.corrected && !result.uncorrectable);
    }
  }
}

TEST(secded_double_error_detection) {
  std::mt19937_64 random(5);
  for (int trial = 0; trial < 8; trial++) {
    uint64_t data = random();
    uint8_t check = secded_encode(data);
    for (int first = 0; first < 72; first++) {
      for (int second = first + 1; second < 72; second++) {
        uint64_t bad_data = data;
        uint8_t bad_check = check;
        for (int bit : {first, second}) {
          if (bit < 64) bad_data ^= 1ULL << bit;
          else bad_check ^= static_cast<uint8_t>(1u << (bit - 64));
        }
        SecdedResult result = secded_decode(bad_data, bad_check);
        CHECK(result.uncorrectable && !result.corrected);
      }
    }
  }
}

// Positions 6, 15 and 65 give syndrome 72, which names no bit
TEST(secded_syndrome_above_71) {
  std::mt19937_64 random(17);
  for (int trial = 0; trial < 16; trial++) {
    uint64_t data = random();
    uint64_t bad = data;
    for (int b = 0; b < 64; b++) {
      int position = secded_position(b);
      if (position == 6 || position == 15 || position == 65) bad ^= 1ULL << b;
    }
    SecdedResult result = secded_decode(bad, secded_encode(data));
    CHECK(result.uncorrectable && !result.corrected);
  }
}

TEST(crc32_known_answer) {
  const char* text = "123456789";
  CHECK(crc32(reinterpret_cast<const uint8_t*>(text), 9) == 0xCBF43926u);

  // Word-serial form agrees with the byte form, least significant byte first
  std::mt19937 random(9);
  uint8_t bytes[64];
  for (auto& byte : bytes) byte = static_cast<uint8_t>(random());
  uint32_t running = kCrcInitial;
  for (int w = 0; w < 16; w++) {
    uint32_t word = bytes[4 * w] | (bytes[4 * w + 1] << 8) | (bytes[4 * w + 2] << 16) |
                    (static_cast<uint32_t>(bytes[4 * w + 3]) << 24);
    running = crc32_word(running, word);
  }
  CHECK((running ^ 0xFFFFFFFFu) == crc32(bytes, 64));
}

// ============================================================================
// Sectors and SDRAM words
// ============================================================================
TEST(summary_round_trip) {
  Summary summary;
  summary.stripe       = 0xABCDE;
  summary.sequence     = 0xFEDCBA987654ULL;
  summary.horizon      = 0x123456789ABCULL;
  summary.present_mask = 0x0FFF;
  summary.kind         = kStripeCarrier;
  for (int slot = 0; slot < kBlockSlots; slot++) {
    summary.entries[slot].live  = slot % 3 == 0;
    summary.entries[slot].kind  = slot % 3 == 2 ? kEntryPad : (slot % 2 ? kEntryRelocation : kEntryHost);
    summary.entries[slot].block = summary.entries[slot].kind == kEntryPad ? 0 : (0x1BFFFFFu - slot * 77);
    if (summary.entries[slot].kind == kEntryPad) summary.entries[slot].live = false;
  }
  Sector sector = encode_summary(summary);
  CHECK((sector_word(sector, 0) & 0xFFFFFFFF) == 0x42525301u);
  CHECK(sector[0] == 0x01 && sector[3] == 0x42);
  CHECK(check_summary_reserved(sector) == kSectorGood);

  Summary decoded;
  CHECK(decode_summary(sector, 0xABCDE, &decoded) == kSectorGood);
  CHECK(decoded.sequence == summary.sequence && decoded.horizon == summary.horizon);
  CHECK(decoded.present_mask == summary.present_mask && decoded.kind == summary.kind);
  for (int slot = 0; slot < kBlockSlots; slot++) {
    CHECK(decoded.entries[slot].live == summary.entries[slot].live);
    CHECK(decoded.entries[slot].kind == summary.entries[slot].kind);
    CHECK(decoded.entries[slot].block == summary.entries[slot].block);
  }
  CHECK(sector_word(sector, 63) == crc32(sector.data(), 504));
  CHECK((sector_word(sector, 23) >> 32) == 0);
}

TEST(summary_rejection) {
  Summary summary;
  summary.stripe = 7;
  summary.sequence = 101;
  summary.horizon = 100;
  Sector good = encode_summary(summary);
  CHECK(decode_summary(good, 7, nullptr) == kSectorGood);
  CHECK(decode_summary(good, 8, nullptr) == kSectorBadIndex);

  for (int bit : {40, 64, 200, 2000, 4031}) {
    Sector bad = good;
    bad[bit / 8] ^= static_cast<uint8_t>(1u << (bit % 8));
    CHECK(decode_summary(bad, 7, nullptr) == kSectorBadCrc);
  }
  Sector wrong_crc = good;
  wrong_crc[504] ^= 1;
  CHECK(decode_summary(wrong_crc, 7, nullptr) == kSectorBadCrc);
  Sector no_magic = good;
  no_magic[0] ^= 1;
  CHECK(decode_summary(no_magic, 7, nullptr) == kSectorBadMagic);
  Sector zero{};
  CHECK(decode_summary(zero, 0, nullptr) == kSectorBadMagic);

  // A live pad passes the CRC but fails the format check
  summary.entries[4].kind = kEntryPad;
  summary.entries[4].live = true;
  Sector live_pad = encode_summary(summary);
  CHECK(decode_summary(live_pad, 7, nullptr) == kSectorGood);
  CHECK(check_summary_reserved(live_pad) == kSectorBadReserved);
}

TEST(membership_round_trip) {
  MembershipRecord record;
  record.position = 5;
  record.generation = 0x0000ABCDEF01ULL;
  record.member_set = 0x0FDF;
  record.array_identity = 0x0123456789ABCDEFULL;
  record.stripe_count   = 0xF1234;
  Sector sector = encode_membership(record);
  CHECK((sector_word(sector, 0) & 0xFFFFFFFF) == 0x42524D01u);
  CHECK(sector_word(sector, 4) == 0xF1234u);
  MembershipRecord decoded;
  CHECK(decode_membership(sector, 5, &decoded) == kSectorGood);
  CHECK(decoded.generation == record.generation && decoded.member_set == record.member_set);
  CHECK(decoded.array_identity == record.array_identity && decoded.stripe_count == record.stripe_count);
  CHECK(decode_membership(sector, 4, nullptr) == kSectorBadIndex);
  sector[100] ^= 0x10;
  CHECK(decode_membership(sector, 5, nullptr) == kSectorBadCrc);
}

// Blank, swapped and foreign members are not trusted, and without a
// majority identity no member is
TEST(membership_trust) {
  const uint64_t kArray   = 0x0123456789ABCDEFULL;
  const uint64_t kForeign = 0x7654321FEDCBA98ULL;
  auto copy = [](int position, uint64_t generation, uint64_t identity) {
    MembershipRecord record;
    record.position       = position;
    record.generation     = generation;
    record.member_set     = 0x0FFF;
    record.array_identity = identity;
    record.stripe_count   = 25;
    return encode_membership(record);
  };
  Sector blank{};

  StartupRebuild mixed(25);
  for (int m = 0; m < 12; m++) {
    if (m == 5) {
      mixed.add_membership(m, true, &blank, &blank);
    } else if (m == 3 || m == 6) {
      Sector even = copy(9 - m, 4, kArray);
      Sector odd  = copy(9 - m, 3, kArray);
      mixed.add_membership(m, true, &even, &odd);
    } else if (m == 4) {
      Sector even = copy(m, 50, kForeign);
      Sector odd  = copy(m, 49, kForeign);
      mixed.add_membership(m, true, &even, &odd);
    } else {
      Sector even = copy(m, 4, kArray);
      Sector odd  = copy(m, 3, kArray);
      mixed.add_membership(m, true, &even, &odd);
    }
  }
  CHECK(mixed.choose_membership());
  CHECK(mixed.generation() == 4 && mixed.member_set() == 0x0FFF);
  CHECK(mixed.trusted() == 0x0F87);
  CHECK(mixed.present_set() == 0x0F87);

  StartupRebuild split(25);
  for (int m = 0; m < 12; m++) {
    Sector even = copy(m, m < 6 ? 4 : 8, m < 6 ? kArray : kForeign);
    split.add_membership(m, true, &even, &blank);
  }
  CHECK(split.choose_membership());
  CHECK(split.trusted() == 0 && split.present_set() == 0);

  // Member 0 holds generation 8 with member 5 out, written only to it before
  // a cut. The next start ran without member 0 and wrote generation 7 with
  // member 0 out. Generation 8 is on one member of its set, so 7 names the
  // array and member 0 stays out.
  auto record_with = [](int position, uint64_t generation, uint16_t set) {
    MembershipRecord record;
    record.position       = position;
    record.generation     = generation;
    record.member_set     = set;
    record.array_identity = 0x0123456789ABCDEFULL;
    record.stripe_count   = 25;
    return encode_membership(record);
  };
  StartupRebuild reused(25);
  for (int m = 0; m < 12; m++) {
    Sector even = m == 0 ? record_with(m, 8, 0x0FDF) : record_with(m, 6, 0x0FFF);
    Sector odd  = m == 0 ? record_with(m, 7, 0x0FDF) : record_with(m, 7, 0x0FFE);
    reused.add_membership(m, true, &even, &odd);
  }
  CHECK(reused.choose_membership());
  CHECK(reused.generation() == 7 && reused.member_set() == 0x0FFE);
  CHECK(reused.present_set() == 0x0FFE);
}

// Rows N1, S1, S2, S5 and T8 at start-up: when the named generation is
// durable, which number comes next, and when the array is formed
TEST(membership_durability_and_formation) {
  auto record_with = [](int position, uint64_t generation, uint16_t set, uint64_t identity = 0x0123456789ABCDEFULL) {
    MembershipRecord record;
    record.position       = position;
    record.generation     = generation;
    record.member_set     = set;
    record.array_identity = identity;
    record.stripe_count   = 25;
    return encode_membership(record);
  };
  Sector blank{};

  // Generation 4 on all twelve is durable and 5 comes next
  StartupRebuild whole(25);
  for (int m = 0; m < 12; m++) {
    Sector even = record_with(m, 4, 0x0FFF);
    Sector odd  = record_with(m, 3, 0x0FFF);
    whole.add_membership(m, true, &even, &odd);
  }
  whole.choose_membership();
  CHECK(whole.named() && whole.durable() && whole.generation() == 4 && whole.next_generation() == 5);

  // N1: generation 6 without member 3 is on 6 of its 11 members
  StartupRebuild bare(25);
  for (int m = 0; m < 12; m++) {
    bool newer = m == 0 || m == 1 || m == 2 || m == 4 || m == 5 || m == 6;
    Sector even = newer ? record_with(m, 6, 0x0FF7) : record_with(m, 4, 0x0FFF);
    Sector odd  = record_with(m, 5, 0x0FFF);
    bare.add_membership(m, true, &even, &odd);
  }
  bare.choose_membership();
  CHECK(bare.named() && !bare.durable() && bare.generation() == 6 && bare.member_set() == 0x0FF7);
  CHECK(bare.next_generation() == 7);

  // S1: 4 on all twelve, 5 without member 11 on members 0 to 4 only
  StartupRebuild newer(25);
  for (int m = 0; m < 12; m++) {
    Sector even = record_with(m, 4, 0x0FFF);
    Sector odd  = m < 5 ? record_with(m, 5, 0x07FF) : record_with(m, 3, 0x0FFF);
    newer.add_membership(m, true, &even, &odd);
  }
  newer.choose_membership();
  CHECK(newer.named() && !newer.durable() && newer.generation() == 4 && newer.next_generation() == 7);

  // T8: generation 1 on members 0 to 3 only and member 11 absent
  StartupRebuild partial(25);
  for (int m = 0; m < 12; m++) {
    Sector odd = record_with(m, 1, 0x0FFF);
    partial.add_membership(m, m != 11, &blank, m < 4 ? &odd : &blank);
  }
  partial.choose_membership();
  CHECK(!partial.formation() && !partial.named() && partial.trusted() == 0 && partial.present_set() == 0);

  // Blank with every member present forms, blank without member 11 does not
  StartupRebuild fresh(25);
  StartupRebuild short_one(25);
  for (int m = 0; m < 12; m++) {
    fresh.add_membership(m, true, &blank, &blank);
    short_one.add_membership(m, m != 11, &blank, &blank);
  }
  fresh.choose_membership();
  short_one.choose_membership();
  CHECK(fresh.formation() && fresh.member_set() == 0x0FFF && fresh.present_set() == 0x0FFF);
  CHECK(fresh.next_generation() == 1);
  CHECK(!short_one.formation() && short_one.present_set() == 0);

  // S5: generation 1 on eleven members and member 5 from another array
  StartupRebuild foreign(25);
  for (int m = 0; m < 12; m++) {
    Sector even = m == 5 ? record_with(m, 6, 0x0FFF, 0x7654321FEDCBA98ULL) : blank;
    Sector odd  = m == 5 ? record_with(m, 7, 0x0FFF, 0x7654321FEDCBA98ULL) : record_with(m, 1, 0x0FFF);
    foreign.add_membership(m, true, &even, &odd);
  }
  foreign.choose_membership();
  CHECK(!foreign.formation() && foreign.present_set() == 0);
}

// Row T1 with the copies that the review worked: generation 4 without
// member 11 durable in the even copy, then generation 5 without member 10
// given up at member 4 and the next number written to members 0 to 4. With
// 7 in the odd copy the start without member 10 names 4, and with 6 in the
// even copy it would name 3 with member 11 in the set.
TEST(review_t1_copies) {
  auto record_with = [](int position, uint64_t generation, uint16_t set) {
    MembershipRecord record;
    record.position       = position;
    record.generation     = generation;
    record.member_set     = set;
    record.array_identity = 0x0123456789ABCDEFULL;
    record.stripe_count   = 25;
    return encode_membership(record);
  };
  Sector torn{};
  torn.fill(0xA5);
  for (uint64_t next : {7u, 6u}) {
    StartupRebuild rebuild(25);
    for (int m = 0; m < 12; m++) {
      Sector even = m == 11 ? record_with(m, 2, 0x0FFF) : record_with(m, 4, 0x07FF);
      Sector odd  = m < 4 ? record_with(m, 5, 0x03FF) : m == 4 ? torn : record_with(m, 3, 0x0FFF);
      if (m <= 4) (next % 2 ? odd : even) = record_with(m, next, 0x03FF);
      rebuild.add_membership(m, m != 10, &even, &odd);
    }
    rebuild.choose_membership();
    if (next == 7) {
      CHECK(rebuild.generation() == 4 && rebuild.member_set() == 0x07FF);
      CHECK(((rebuild.present_set() >> 11) & 1) == 0);
      CHECK(rebuild.next_generation() == 9);
    } else {
      CHECK(rebuild.generation() == 3 && ((rebuild.present_set() >> 11) & 1) == 1);
    }
  }
}

// Row T1 through the model, two numbers lower: generation 3 without member
// 11 is durable, member 10 fails, a mem reset cuts generation 4 at member 4
// after members 0 to 3 hold it, and generation 6 reaches members 0 to 4
// before a power cut. The start without member 10 names generation 3, so
// member 11, which missed every stripe committed under it, stays out and
// every block reads back exactly.
TEST(review_t1_given_up_generation) {
  ArrayModel model = booted(24);
  uint32_t tag = 1;
  std::vector<uint32_t> expected(120, 0);
  auto write_round = [&]() {
    for (uint32_t b = 0; b < 120; b++) {
      expected[b] = tag;
      model.host_write(b, tag++);
      if (b % 13 == 0) model.make_all_durable();
    }
    drain(model);
  };
  write_round();
  model.remove_member(11);
  model.make_all_durable();
  CHECK(model.durable_generation() == 3 && model.member_set() == 0x07FF);
  write_round();
  CHECK(model.completed_tag() == tag - 1);

  model.remove_member(10);
  CHECK(model.generation() == 4);
  model.cut_record_writes([](const PendingWrite& write) { return write.member <= 3; }, 4);
  CHECK(model.generation() == 6);
  model.power_cut([](const PendingWrite& write) { return write.record && write.member <= 4; });

  model.attach_member(11);
  model.start_up();
  finish_startup(model);
  CHECK(model.ready());
  CHECK(model.member_set() == 0x03FF);
  CHECK(model.generation() == 8);
  bool exact = true;
  for (uint32_t b = 0; b < 120; b++) exact = exact && read_tag(model, b) == expected[b];
  CHECK(exact);
  CHECK(!model.internal_error());
}

// Rows N2 and T3: a formation writes generation 1 to every member, again
// when a mem reset cuts it, and generation 2 only once 1 is durable. A
// member that leaves during the formation stops it.
TEST(formation_generation_one_again) {
  ArrayModel model = booted(24);
  model.power_cut(all_land);
  for (int m = 0; m < 12; m++) model.erase_member(m);
  CHECK(model.start_up());
  CHECK(model.generation() == 1 && model.member_set() == 0x0FFF);
  model.cut_record_writes([](const PendingWrite& write) { return write.member < 6; }, 6);
  CHECK(model.generation() == 1);
  finish_startup(model);
  CHECK(model.ready() && model.durable_generation() == 2);
  uint32_t tag = 1;
  for (uint32_t b = 0; b < 60; b++) model.host_write(b, tag++);
  drain(model);
  restart(model, all_land);
  CHECK(model.ready() && model.generation() == 2);
  bool exact = true;
  for (uint32_t b = 0; b < 60; b++) exact = exact && read_tag(model, b) == b + 1;
  CHECK(exact);

  model.power_cut(all_land);
  for (int m = 0; m < 12; m++) model.erase_member(m);
  CHECK(model.start_up());
  model.remove_member(6);
  CHECK(model.phase() == Phase::kFailed);
}

TEST(table_and_record_packing) {
  TableEntry entry{true, 0xFFFFF, 38};
  CHECK(pack_table_entry(entry) == (0x80000000u | (0xFFFFFu << 6) | 38u));
  CHECK(unpack_table_entry(pack_table_entry(entry)) == entry);
  CHECK(pack_table_entry(TableEntry{}) == 0);

  StripeRecord record;
  record.sequence = 0x1ABCD12345678ULL & ((1ULL << 45) - 1);
  record.mask = 0x1FFF;
  record.valid_count = 39;
  uint32_t word0, word1;
  pack_stripe_record(record, &word0, &word1);
  CHECK(word0 == static_cast<uint32_t>(record.sequence));
  CHECK((word1 >> 19) == 0x1FFF);
  CHECK(((word1 >> 13) & 0x3F) == 39);
  CHECK((word1 & 0x1FFF) == ((record.sequence >> 32) & 0x1FFF));
  StripeRecord back = unpack_stripe_record(word0, word1);
  CHECK(back.sequence == record.sequence && back.mask == record.mask && back.valid_count == 39);
}

// ============================================================================
// Data seeds and scoreboard
// ============================================================================
TEST(seed_convention) {
  CHECK(seed_word(1, 2, 3) == 0xF456621E7CCE1792ULL);
  CHECK(seed_word(0x1BFFFFF, 0xFFFFFFFF, 511) == 0x0FC9CB935A9B28A4ULL);
  std::mt19937 random(13);
  for (int i = 0; i < 5000; i++) {
    uint32_t block = random() % kLogicalBlocks;
    uint32_t tag = random();
    int word = static_cast<int>(random() % 512);
    uint32_t b, t;
    CHECK(seed_decode(word, seed_word(block, tag, word), &b, &t));
    CHECK(b == block && t == tag);
    uint64_t value = (static_cast<uint64_t>(random()) << 32) | random();
    CHECK(fmix64_inverse(fmix64(value)) == value);
  }
  uint64_t page[kPageWords];
  for (int w = 0; w < kPageWords; w++) page[w] = seed_word(77, 9, w);
  ReadValue value = decode_page(page);
  CHECK(value.kind == ReadValue::kData && value.block == 77 && value.tag == 9);
  page[300] ^= 4;
  CHECK(decode_page(page).kind == ReadValue::kCorrupt);
  for (int w = 0; w < kPageWords; w++) page[w] = seed_word(77, 9, (w + 1) % kPageWords);
  CHECK(decode_page(page).kind == ReadValue::kCorrupt);
  for (auto& word : page) word = 0;
  CHECK(decode_page(page).kind == ReadValue::kZero);
}

TEST(scoreboard_rules) {
  Scoreboard board;
  board.host_write(10, 100);
  board.host_write(10, 101);
  board.host_write(11, 102);
  CHECK(board.completion(100));

  ReadValue old_value{ReadValue::kData, 10, 100};
  ReadValue new_value{ReadValue::kData, 10, 101};
  ReadValue zero;
  CHECK(board.read_result(board.read_issue(10), old_value));
  CHECK(!board.read_result(board.read_issue(10), zero));
  CHECK(board.read_result(board.read_issue(10), new_value));
  // Once the new data has been seen the old one is no longer allowed
  CHECK(!board.read_result(board.read_issue(10), old_value));
  CHECK(board.read_result(board.read_issue(11), zero));
  CHECK(!board.read_result(board.read_issue(11), ReadValue{ReadValue::kData, 11, 55}));
  CHECK(!board.read_result(board.read_issue(11), ReadValue{ReadValue::kData, 10, 100}));
  CHECK(!board.completion(99));
  CHECK(!board.completion(103));
  CHECK(board.error_count() == 6);

  // Power cut: 12 was acknowledged at tag 104, 105 was not
  board.reset();
  board.host_write(12, 104);
  board.host_write(12, 105);
  CHECK(board.completion(104));
  board.power_cut();
  CHECK(board.start_up() == 1);
  CHECK(board.read_result(board.read_issue(12), ReadValue{ReadValue::kData, 12, 104}));
  CHECK(!board.read_result(board.read_issue(12), ReadValue{ReadValue::kData, 12, 105}));
  CHECK(board.error_count() == 1);
}

// ============================================================================
// Placement scenarios from the design review
// ============================================================================

// R1: rewrite across two open stripes, the older stripe sealing last
TEST(review_r1_rewrite_across_open_stripes) {
  ArrayModel model = booted();
  const uint32_t x = 5;
  uint32_t tag = 1;
  CHECK(model.host_write(x, tag++, 0) == Place::kPlaced);
  int stripe_a = model.open_stripe(0);
  for (int i = 0; i < 11; i++) CHECK(model.host_write(100 + i, tag++, 0) == Place::kPlaced);

  CHECK(model.host_write(x, tag++, 1) == Place::kPlaced);
  int stripe_b = model.open_stripe(1);
  CHECK(stripe_a != stripe_b);
  CHECK(!model.entry(stripe_a, 0).live);
  uint32_t oldest = 0;
  CHECK(model.oldest_tag(stripe_b, &oldest) && oldest == 1);

  for (int i = 0; i < 38; i++) model.host_write(200 + i, tag++, 1);
  CHECK(model.stripe_state(stripe_b) == StripeState::kSealed);
  for (int i = 0; i < 27; i++) model.host_write(300 + i, tag++, 0);
  CHECK(model.stripe_state(stripe_a) == StripeState::kSealed);
  CHECK(model.stripe_sequence(stripe_b) < model.stripe_sequence(stripe_a));

  drain(model);
  CHECK(read_tag(model, x) == 13);
  CHECK(model.completed_tag() == tag - 1);
  restart(model, all_land);
  CHECK(model.ready());
  CHECK(read_tag(model, x) == 13);
  CHECK(!model.internal_error());
}

// Victim V holding blocks 0 to 38, committed and acknowledged
static uint32_t make_victim(ArrayModel& model, uint32_t& tag) {
  for (uint32_t b = 0; b < 39; b++) model.host_write(b, tag++, 0);
  drain(model);
  return static_cast<uint32_t>(model.table_entry(0).stripe);
}

// R2: host write before the move, same stripe
TEST(review_r2_host_before_move_same_stripe) {
  ArrayModel model = booted();
  uint32_t tag = 1;
  uint32_t victim = make_victim(model, tag);
  CHECK(model.relocate(victim) == 39);

  uint32_t host_tag = tag;
  CHECK(model.host_write(20, tag++, 0) == Place::kPlaced);
  for (int i = 0; i < 20; i++) CHECK(model.mover_step(0) == Place::kPlaced);
  CHECK(model.mover_step(0) == Place::kDropped);
  while (model.moves_queued()) model.mover_step(0);
  drain(model);
  CHECK(read_tag(model, 20) == host_tag);
  CHECK(read_tag(model, 21) == 22);
  CHECK(!model.internal_error());
  CHECK(model.stripe_state(victim) == StripeState::kFree);
}

// R2: move placed first, then the host write in the same stripe kills it
TEST(review_r2_move_before_host_same_stripe) {
  ArrayModel model = booted();
  uint32_t tag = 1;
  uint32_t victim = make_victim(model, tag);
  model.relocate(victim);
  for (int i = 0; i < 21; i++) CHECK(model.mover_step(0) == Place::kPlaced);
  int stripe_x = model.open_stripe(0);
  CHECK(model.entry(stripe_x, 20).live && model.entry(stripe_x, 20).kind == kEntryRelocation);

  uint32_t host_tag = tag;
  CHECK(model.host_write(20, tag++, 0) == Place::kPlaced);
  CHECK(!model.entry(stripe_x, 20).live);
  while (model.moves_queued()) model.mover_step(0);
  drain(model);

  Summary summary;
  CHECK(model.durable_summary(stripe_x, &summary));
  CHECK(!summary.entries[20].live && summary.entries[20].kind == kEntryRelocation);
  CHECK(summary.entries[21].live && summary.entries[21].kind == kEntryHost && summary.entries[21].block == 20);
  CHECK(read_tag(model, 20) == host_tag);
  CHECK(!model.internal_error());
}

// R2: move and host write in different stripes, both orders of sealing
TEST(review_r2_different_stripes) {
  for (int order = 0; order < 2; order++) {
    ArrayModel model = booted();
    uint32_t tag = 1;
    uint32_t victim = make_victim(model, tag);
    model.relocate(victim);
    CHECK(model.mover_step(0) == Place::kPlaced);
    int stripe_x = model.open_stripe(0);

    uint32_t host_tag = tag;
    CHECK(model.host_write(0, tag++, 1) == Place::kPlaced);
    CHECK(!model.entry(stripe_x, 0).live);
    if (order == 0) {
      while (model.moves_queued()) model.mover_step(0);
    } else {
      for (int i = 0; i < 38; i++) model.host_write(500 + i, tag++, 1);
    }
    while (model.moves_queued()) model.mover_step(0);
    drain(model);
    CHECK(read_tag(model, 0) == host_tag);
    CHECK(read_tag(model, 1) == 2);
    CHECK(!model.internal_error());
  }

  // Move already sealed when the host write lands: the move retires first
  ArrayModel model = booted();
  uint32_t tag = 1;
  uint32_t victim = make_victim(model, tag);
  model.relocate(victim);
  while (model.moves_queued()) model.mover_step(0);
  CHECK(model.open_stripe(0) < 0);
  uint32_t host_tag = tag;
  model.host_write(5, tag++, 1);
  drain(model);
  CHECK(read_tag(model, 5) == host_tag);
  CHECK(!model.internal_error());
}

// R3: the same victim named twice before its moves retire
TEST(review_r3_victim_named_twice) {
  ArrayModel model = booted();
  uint32_t tag = 1;
  uint32_t victim = make_victim(model, tag);
  CHECK(model.relocate(victim) == 39);
  for (int i = 0; i < 10; i++) CHECK(model.mover_step(0) == Place::kPlaced);
  CHECK(model.relocate(victim) == 39);
  int dropped = 0;
  while (model.moves_queued())
    if (model.mover_step(0) == Place::kDropped) dropped++;
  CHECK(dropped == 39);
  drain(model);
  CHECK(!model.internal_error());
  for (uint32_t b = 0; b < 39; b++) CHECK(read_tag(model, b) == b + 1);
  CHECK(model.stripe_state(victim) == StripeState::kFree);
}

// R4: a summary durable with a data chunk not, then two power cuts
TEST(review_r4_two_cuts_stale_summary) {
  ArrayModel model = booted();
  uint32_t tag = 1;
  for (uint32_t b = 0; b < 39; b++) model.host_write(b, tag++);
  drain(model);

  for (uint32_t b = 0; b < 39; b++) model.host_write(b, tag++);
  uint32_t stripe = model.table_entry(0).stripe;
  for (uint32_t s = 0; s < 32; s++)
    if (model.stripe_state(s) == StripeState::kSealed) stripe = s;
  int lost_member = member_of_role(stripe, 3);
  model.make_stripe_durable(stripe, lost_member);
  Summary summary;
  CHECK(model.durable_summary(stripe, &summary));
  uint64_t stale_sequence = summary.sequence;

  restart(model, none_land);
  CHECK(model.ready());
  CHECK(model.startup_horizon() < stale_sequence);
  for (uint32_t b = 0; b < 39; b++) CHECK(read_tag(model, b) == b + 1);
  CHECK(model.durable_summary(stripe, &summary) && summary.kind == kStripeReseal);

  // New stripes raise the horizon past the stale sequence number
  for (uint32_t b = 100; b < 200; b++) model.host_write(b, tag++);
  drain(model);
  CHECK(model.acknowledged_horizon() > stale_sequence);
  restart(model, all_land);
  for (uint32_t b = 0; b < 39; b++) CHECK(read_tag(model, b) == b + 1);
  CHECK(!model.internal_error());
}

// R5: a member drops out mid-stripe and returns with stale contents
TEST(review_r5_member_returns_stale) {
  ArrayModel model = booted(24);
  uint32_t tag = 1;
  std::vector<uint32_t> expected(120, 0);
  for (int round = 0; round < 6; round++) {
    for (uint32_t b = 0; b < 120; b++) {
      expected[b] = tag;
      model.host_write(b, tag++);
      if (b % 13 == 0) model.make_all_durable();
    }
    drain(model);
  }
  for (uint32_t b = 0; b < 60; b++) {
    expected[b] = tag;
    model.host_write(b, tag++);
  }
  model.remove_member(5);
  CHECK(model.generation() == 3);
  CHECK(((model.member_set() >> 5) & 1) == 0);

  // A stripe opened now has pads on member 5's chunk, which is never written
  model.flush();
  model.make_all_durable();
  model.host_write(119, tag, 0);
  expected[119] = tag++;
  int fresh = model.open_stripe(0);
  int role = role_of_member(static_cast<uint32_t>(fresh), 5);
  if (role < kDataChunks) {
    CHECK(model.entry(fresh, role * kPagesPerChunk).kind == kEntryPad);
    CHECK(model.placed_count(0) == 1 + (role == kDataChunks - 1 ? 3 : 4));
  } else {
    CHECK(model.placed_count(0) == 1);
  }
  for (uint32_t b = 60; b < 120; b++) {
    expected[b] = tag;
    model.host_write(b, tag++);
  }
  drain(model);
  CHECK(model.completed_tag() == tag - 1);

  model.power_cut(all_land);
  model.attach_member(5);
  model.start_up();
  finish_startup(model);
  CHECK(model.ready());
  CHECK(((model.member_set() >> 5) & 1) == 0);
  bool exact = true;
  for (uint32_t b = 0; b < 120; b++) exact = exact && read_tag(model, b) == expected[b];
  CHECK(exact);
  CHECK(!model.internal_error());
}

// R6: flush with nothing open
TEST(review_r6_flush_nothing_open) {
  ArrayModel model = booted();
  uint32_t tag = 1;
  for (int i = 0; i < 117; i++) model.host_write(i, tag++);
  model.make_all_durable();
  for (int a = 0; a < kAccumulators; a++) CHECK(model.open_stripe(a) < 0);
  uint64_t sealed = model.highest_sealed();
  CHECK(model.commit_horizon() == sealed);
  CHECK(model.completed_tag() != tag - 1);

  model.flush();
  CHECK(!model.flush_done());
  CHECK(model.highest_sealed() == sealed + 1);
  model.make_all_durable();
  CHECK(model.flush_done());
  CHECK(model.completed_tag() == tag - 1);
}

// R6: flush behind a slow member, the padded stripe committing first
TEST(review_r6_flush_behind_slow_member) {
  ArrayModel model = booted();
  uint32_t tag = 1;
  for (int i = 0; i < 39; i++) model.host_write(i, tag++);
  uint32_t slow = 0;
  for (uint32_t s = 0; s < 32; s++)
    if (model.stripe_state(s) == StripeState::kSealed) slow = s;
  int slow_member = member_of_role(slow, kRoleQ);
  model.make_stripe_durable(slow, slow_member);
  for (int i = 39; i < 50; i++) model.host_write(i, tag++);
  int padded = model.open_stripe(0);

  model.flush();
  CHECK(model.stripe_state(padded) == StripeState::kSealed);
  model.make_stripe_durable(padded);
  CHECK(model.stripe_state(padded) == StripeState::kSealed);
  CHECK(model.highest_sealed() == model.stripe_sequence(padded));

  model.make_stripe_durable(slow);
  CHECK(model.stripe_state(padded) == StripeState::kRetired);
  CHECK(model.highest_sealed() == model.stripe_sequence(padded) + 1);
  uint32_t carrier = 0;
  for (uint32_t s = 0; s < 32; s++)
    if (model.stripe_state(s) == StripeState::kSealed) carrier = s;
  CHECK(model.stripe_kind(carrier) == kStripeCarrier);
  CHECK(model.stripe_horizon(carrier) == model.stripe_sequence(padded));
  model.make_all_durable();
  CHECK(model.flush_done());
  CHECK(model.completed_tag() == tag - 1);
}

// R6: writes that stop exactly on a stripe boundary
TEST(review_r6_stop_on_boundary) {
  ArrayModel model = booted();
  uint32_t tag = 1;
  for (int i = 0; i < 78; i++) model.host_write(i, tag++);
  model.make_all_durable();
  CHECK(model.completed_tag() != tag - 1);
  model.advance_time(999);
  CHECK(model.completed_tag() != tag - 1);
  model.advance_time(1);
  model.make_all_durable();
  CHECK(model.completed_tag() == tag - 1);
}

// R7: the durable summary carries the seal's number, horizon and live flags
TEST(review_r7_summary_contents) {
  ArrayModel model = booted();
  uint32_t tag = 1;
  for (int i = 0; i < 39; i++) model.host_write(i, tag++);
  model.make_all_durable();

  model.host_write(1000, tag++, 0);
  int stripe = model.open_stripe(0);
  model.host_write(1001, tag++, 0);
  model.host_write(1000, tag++, 0);
  for (int i = 0; i < 10; i++) model.host_write(2000 + i, tag++, 0);
  uint64_t horizon = model.commit_horizon();
  uint64_t sequence = model.highest_sealed() + 1;
  model.flush();
  model.make_stripe_durable(stripe);

  Summary summary;
  CHECK(model.durable_summary(stripe, &summary));
  CHECK(summary.sequence == sequence);
  CHECK(summary.horizon == horizon);
  CHECK(summary.kind == kStripeData);
  CHECK(summary.present_mask == 0x0FFF);
  CHECK(!summary.entries[0].live && summary.entries[0].block == 1000);
  CHECK(summary.entries[1].live && summary.entries[2].live && summary.entries[2].block == 1000);
  CHECK(summary.entries[13].kind == kEntryPad && !summary.entries[13].live);
  CHECK(summary.entries[38].kind == kEntryPad);
}

// ============================================================================
// Further protocol cases
// ============================================================================

// Start-up carrier: H survives while the stripe that held it is resealed
TEST(startup_carrier_keeps_horizon) {
  ArrayModel model = booted();
  uint32_t tag = 1;
  for (int i = 0; i < 60; i++) model.host_write(i, tag++);
  drain(model);
  uint64_t horizon = model.acknowledged_horizon();

  model.power_cut(all_land);
  model.start_up();
  CHECK(model.phase() == Phase::kStartupCarrier);
  CHECK(model.startup_horizon() == horizon);
  uint32_t carrier = 0;
  int sealed = 0;
  for (uint32_t s = 0; s < 32; s++)
    if (model.stripe_state(s) == StripeState::kSealed) {
      carrier = s;
      sealed++;
    }
  CHECK(sealed == 1);
  CHECK(model.stripe_kind(carrier) == kStripeStartup);
  CHECK(model.stripe_horizon(carrier) == horizon);

  // Cut before the start-up carrier is durable: nothing changes
  restart(model, none_land);
  CHECK(model.startup_horizon() == horizon);
  for (int i = 0; i < 60; i++) CHECK(read_tag(model, i) == static_cast<uint32_t>(i + 1));
}

// Reseal horizon: resealed stripes record H, never their predecessors
TEST(reseal_records_startup_horizon) {
  ArrayModel model = booted();
  uint32_t tag = 1;
  for (int i = 0; i < 60; i++) model.host_write(i, tag++);
  drain(model);
  for (int i = 0; i < 39; i++) model.host_write(i, tag++);
  model.make_all_durable();
  uint64_t horizon = model.acknowledged_horizon();

  model.power_cut(all_land);
  model.start_up();
  uint64_t h = model.startup_horizon();
  CHECK(h >= horizon);
  while (model.phase() == Phase::kStartupCarrier) model.make_durable(model.pending_writes().front());
  CHECK(model.phase() == Phase::kReseal);
  int resealed = 0;
  for (uint32_t s = 0; s < 32; s++) {
    if (model.stripe_state(s) == StripeState::kSealed && model.stripe_kind(s) == kStripeReseal) {
      CHECK(model.stripe_horizon(s) == h);
      resealed++;
    }
  }
  CHECK(resealed >= 1);

  // Cut with the reseals half durable: H is unchanged and nothing stale applies
  std::vector<uint32_t> pending = model.pending_writes();
  for (size_t i = 0; i < pending.size(); i += 2) model.make_durable(pending[i]);
  restart(model, none_land);
  CHECK(model.startup_horizon() == h);
  for (int i = 0; i < 60; i++) CHECK(read_tag(model, i) == static_cast<uint32_t>(i + 1));
}

// Killed-write completion: a killed write completes only with its killer
TEST(killed_write_completion) {
  ArrayModel model = booted();
  Scoreboard board;
  const uint32_t x = 42;
  uint32_t tag = 1;
  auto write = [&](uint32_t block, int accumulator) {
    board.host_write(block, tag);
    CHECK(model.host_write(block, tag++, accumulator) == Place::kPlaced);
  };

  // A holds x at tag 1, B starts at tag 2 and then kills x at tag 3
  write(x, 0);
  int stripe_a = model.open_stripe(0);
  write(700, 1);
  int stripe_b = model.open_stripe(1);
  write(x, 1);
  uint32_t oldest = 0;
  CHECK(model.oldest_tag(stripe_b, &oldest) && oldest == 1);

  // A seals and retires, then C records A in its horizon while B stays open
  for (int i = 0; i < 38; i++) write(800 + i, 0);
  model.make_stripe_durable(stripe_a);
  CHECK(model.stripe_state(stripe_a) == StripeState::kRetired);
  for (int i = 0; i < 39; i++) write(900 + i, 2);
  model.make_all_durable();
  CHECK(model.acknowledged(stripe_a));
  CHECK(model.stripe_state(stripe_b) == StripeState::kOpen);
  CHECK(model.completed_tag() == 0);
  board.completion(model.completed_tag());
  int handle = board.read_issue(x);
  bool zero = false;
  read_tag(model, x, &zero);
  CHECK(zero);
  CHECK(board.read_result(handle, ReadValue()));

  model.flush();
  model.make_all_durable();
  CHECK(model.completed_tag() == tag - 1);
  board.completion(model.completed_tag());
  handle = board.read_issue(x);
  CHECK(board.read_result(handle, ReadValue{ReadValue::kData, x, read_tag(model, x)}));
  CHECK(read_tag(model, x) == 3);
  CHECK(board.error_count() == 0);
}

// Relocation reserve: space-low mode, moves into the fullest stripe
TEST(relocation_reserve) {
  ArrayModel model = booted(16);
  uint32_t tag = 1;
  // Live data fills most stripes: 39 distinct blocks per stripe
  uint32_t block = 0;
  while (model.free_count() > 6) {
    model.host_write(block++, tag++);
    model.make_all_durable();
  }
  drain(model);
  size_t free_before = model.free_count();
  CHECK(free_before <= 6);

  // Host writes now wait once an allocation would leave four or fewer
  Place last = Place::kPlaced;
  int written = 0;
  while (last == Place::kPlaced && written < 200) {
    last = model.host_write(block++, tag++);
    model.make_all_durable();
    written++;
  }
  CHECK(last == Place::kWaiting);
  CHECK(model.space_low());
  CHECK(model.free_count() >= 1);

  // Overwrite a victim's blocks so it empties, then relocate a sparse one
  uint32_t victim = model.table_entry(0).stripe;
  int moves = model.relocate(victim);
  CHECK(moves > 0);
  Place placed = model.mover_step();
  CHECK(placed == Place::kPlaced);
  bool relocation_only = false;
  int fullest = -1;
  for (int a = 0; a < kAccumulators; a++)
    if (model.open_stripe(a) >= 0) {
      relocation_only = relocation_only || model.relocation_only(a);
      if (fullest < 0 || model.placed_count(a) > model.placed_count(fullest)) fullest = a;
    }
  CHECK(relocation_only);
  int before = model.placed_count(fullest);
  model.mover_step();
  CHECK(model.placed_count(fullest) == before + 1);
  CHECK(model.free_count() >= 1);
}

// Free ring: the emptying stripe must be acknowledged and no read in flight
TEST(free_conditions) {
  ArrayModel model = booted();
  uint32_t tag = 1;
  for (uint32_t b = 0; b < 39; b++) model.host_write(b, tag++);
  drain(model);
  uint32_t victim = model.table_entry(0).stripe;
  CHECK(model.acknowledged(victim));

  // Overwrite every block of the victim; its count drops to zero
  for (uint32_t b = 0; b < 39; b++) model.host_write(b, tag++);
  model.make_all_durable();
  uint32_t emptier = model.table_entry(0).stripe;
  CHECK(model.valid_count(victim) == 0);
  CHECK(!model.acknowledged(emptier));
  CHECK(model.stripe_state(victim) == StripeState::kRetired);

  // A cut now must bring back the victim's contents
  ArrayModel copy = model;
  restart(copy, none_land);
  CHECK(read_tag(copy, 0) == 1 && read_tag(copy, 38) == 39);

  model.flush();
  model.make_all_durable();
  CHECK(model.acknowledged(emptier));
  CHECK(model.stripe_state(victim) == StripeState::kFree);
  CHECK(model.stripe_record(victim).mask == 0);

  // Same again with a read in flight on the victim
  victim = emptier;
  int handle = model.read_begin(7);
  for (uint32_t b = 0; b < 39; b++) model.host_write(b, tag++);
  drain(model);
  CHECK(model.valid_count(victim) == 0);
  CHECK(model.acknowledged(model.table_entry(0).stripe));
  CHECK(model.stripe_state(victim) == StripeState::kRetired);
  Content content = model.read_end(handle);
  CHECK(content.kind == Content::kBlock && content.block == 7 && content.tag == 47);
  CHECK(model.stripe_state(victim) == StripeState::kFree);
}

// Flush timer quiet: after the carrier commits nothing more is sealed
TEST(flush_timer_quiet) {
  ArrayModel model = booted();
  uint32_t tag = 1;
  for (int i = 0; i < 5; i++) model.host_write(i, tag++);
  model.advance_time(999);
  CHECK(model.highest_sealed() == 2);
  model.advance_time(1);
  model.make_all_durable();
  CHECK(model.completed_tag() == tag - 1);
  uint64_t sealed = model.highest_sealed();
  model.advance_time(100000);
  model.make_all_durable();
  model.advance_time(100000);
  CHECK(model.highest_sealed() == sealed);
  CHECK(model.pending_writes().empty());
}

// ============================================================================
// Power cuts
// ============================================================================

// Cuts at chosen points of a stripe and of start-up
TEST(startup_power_cuts) {
  for (int point = 0; point < 7; point++) {
    ArrayModel model = booted();
    uint32_t tag = 1;
    for (int i = 0; i < 50; i++) model.host_write(i, tag++);
    drain(model);
    for (int i = 0; i < 45; i++) model.host_write(i, tag++);

    switch (point) {
      case 0: break;
      case 1: model.make_all_durable(); break;
      case 2: model.flush(); break;
      case 3: model.power_fail(); model.make_all_durable(); break;
      default: drain(model); break;
    }
    bool acknowledged = model.completed_tag() == tag - 1;
    restart(model, none_land);
    if (point >= 4) {
      // Cut again during start-up step 8, 9 or 10
      model.power_cut(none_land);
      model.start_up();
      for (int step = 4; step < point; step++) {
        std::vector<uint32_t> pending = model.pending_writes();
        for (uint32_t id : pending) model.make_durable(id);
      }
      restart(model, none_land);
    }
    CHECK(model.ready());
    for (int i = 0; i < 45; i++) {
      uint32_t found = read_tag(model, i);
      if (acknowledged) CHECK(found == static_cast<uint32_t>(i + 51));
      else CHECK(found == static_cast<uint32_t>(i + 1) || found == static_cast<uint32_t>(i + 51));
    }
    for (int i = 45; i < 50; i++) CHECK(read_tag(model, i) == static_cast<uint32_t>(i + 1));
    CHECK(!model.internal_error());
  }
}

// Repeated cuts between start-up steps 8 and 10. Taken literally, every
// such start-up leaves its carrier stale and uses up one more free stripe.
TEST(startup_repeated_cuts) {
  for (bool literal : {true, false}) {
    ModelConfig config;
    config.stripe_count = 12;
    config.literal_startup = literal;
    ArrayModel model(config);
    finish_startup(model);
    uint32_t tag = 1;
    for (uint32_t b = 0; b < 39 * 4; b++) model.host_write(b, tag++);
    drain(model);
    CHECK(model.completed_tag() == tag - 1);

    for (int attempt = 0; attempt < 10; attempt++) {
      model.power_cut(none_land);
      model.start_up();
      while (model.phase() == Phase::kStartupCarrier && !model.pending_writes().empty())
        model.make_durable(model.pending_writes().front());
    }
    restart(model, none_land);
    if (literal) {
      CHECK(model.phase() == Phase::kFailed);
      continue;
    }
    CHECK(model.ready());
    bool exact = true;
    for (uint32_t b = 0; b < 39 * 4; b++) exact = exact && read_tag(model, b) == b + 1;
    CHECK(exact);
  }
}

// Random traffic with random cuts, checked by the scoreboard
TEST(random_power_cuts) {
  for (unsigned seed = 1; seed <= 12; seed++) {
    std::mt19937 random(seed);
    ModelConfig config;
    config.stripe_count = 24;
    ArrayModel model(config);
    finish_startup(model);
    Scoreboard board;
    uint32_t tag = 0xFFFFFF00u;
    const uint32_t blocks = 90;
    int removed = 0;
    int cuts = 0;

    auto sync = [&]() {
      if (model.completed_valid()) board.completion(model.completed_tag());
    };
    auto relocate_batch = [&]() {
      std::vector<std::pair<int, uint32_t>> victims;
      for (uint32_t s = 0; s < config.stripe_count; s++)
        if (model.stripe_state(s) == StripeState::kRetired && model.valid_count(s) > 0)
          victims.push_back({model.valid_count(s), s});
      std::sort(victims.begin(), victims.end());
      int total = 0;
      for (const auto& victim : victims) {
        if (total > 0 && total + victim.first > kBlockSlots) break;
        total += model.relocate(victim.second);
      }
    };
    auto check_read = [&](uint32_t block) {
      int handle = board.read_issue(block);
      Content content = model.read(block);
      ReadValue value;
      if (content.kind == Content::kBlock) value = {ReadValue::kData, content.block, content.tag};
      else if (content.kind != Content::kZero) value.kind = ReadValue::kCorrupt;
      board.read_result(handle, value);
    };

    int moves_placed = 0;
    int moves_dropped = 0;
    int waiting = 0;
    int reads = 0;
    for (int step = 0; step < 6000; step++) {
      int choice = static_cast<int>(random() % 1000);
      if (choice < 350) {
        uint32_t block = random() % blocks;
        Place place = model.host_write(block, tag);
        if (place == Place::kWaiting) waiting++;
        if (place != Place::kRefused) board.host_write(block, tag++);
      } else if (choice < 620) {
        // Members complete a few writes, mostly the oldest ones
        int count = 1 + static_cast<int>(random() % 6);
        for (int i = 0; i < count; i++) {
          std::vector<uint32_t> pending = model.pending_writes();
          if (pending.empty()) break;
          model.make_durable(random() % 4 ? pending.front() : pending[random() % pending.size()]);
        }
      } else if (choice < 680) {
        model.advance_time(random() % 1500);
      } else if (choice < 700) {
        model.flush();
      } else if (choice < 780) {
        if (model.ready()) {
          check_read(random() % blocks);
          reads++;
        }
      } else if (choice < 820) {
        if (model.free_count() < 10) relocate_batch();
      } else if (choice < 990) {
        Place place = model.mover_step();
        if (place == Place::kPlaced) moves_placed++;
        if (place == Place::kDropped) moves_dropped++;
      } else if (choice < 992) {
        if (removed < 2 && random() % 4 == 0) {
          model.remove_member(static_cast<int>(random() % 12));
          removed++;
        }
      } else if (choice < 996) {
        bool half = random() % 2;
        std::mt19937 coin(random());
        model.power_cut([&](const PendingWrite&) { return half && (coin() % 2); });
        board.power_cut();
        model.start_up();
        // Sometimes cut again inside start-up
        if (random() % 3 == 0) {
          std::vector<uint32_t> pending = model.pending_writes();
          for (uint32_t id : pending)
            if (random() % 2) model.make_durable(id);
          model.power_cut([&](const PendingWrite&) { return (coin() % 2) != 0; });
          model.start_up();
        }
        finish_startup(model);
        board.start_up();
        cuts++;
        if (!model.ready()) break;
        for (uint32_t s = 0; s < config.stripe_count; s++)
          if (model.valid_count(s) > 0) CHECK(model.parity_consistent(s));
        for (uint32_t block : board.blocks()) check_read(block);
      } else {
        model.power_fail();
      }
      sync();
      if (board.error_count() || model.internal_error()) break;
    }

    // Drain: every accepted write must complete once the host relocates.
    // Victims go in batches that fit one stripe, because a relocation stripe
    // padded by the flush timer after a single sparse victim gains nothing.
    if (model.power_failed() || !model.ready()) {
      model.power_cut(all_land);
      board.power_cut();
      model.start_up();
      finish_startup(model);
      board.start_up();
    }
    for (int i = 0; i < 5; i++) {
      uint32_t block = random() % blocks;
      if (model.host_write(block, tag) != Place::kRefused) board.host_write(block, tag++);
    }
    for (int round = 0; round < 200 && model.ready(); round++) {
      if (model.space_low() && model.moves_queued() == 0) relocate_batch();
      while (model.moves_queued() && model.mover_step() != Place::kWaiting) {
      }
      model.advance_time(1000);
      model.make_all_durable();
      sync();
    }
    if (model.ready() && !model.power_failed()) {
      CHECK(model.waiting_writes() == 0);
      CHECK(model.completed_tag() == tag - 1);
      for (uint32_t block : board.blocks()) check_read(block);
    }

    CHECK(model.ready());
    CHECK(cuts > 0);
    CHECK(board.write_count() > 500);
    CHECK(!model.internal_error());
    CHECK(board.error_count() == 0);
    if (board.error_count()) std::printf("  seed %u: %s\n", seed, board.last_error().c_str());
    if (std::getenv("REF_VERBOSE"))
      std::printf("  seed %u: %llu writes, %d waited, %d reads, %d moves, %d dropped, %d cuts, %d removed, "
                  "completed %08x, free %zu\n",
                  seed, static_cast<unsigned long long>(board.write_count()), waiting, reads, moves_placed,
                  moves_dropped, cuts, removed, model.completed_tag(), model.free_count());
  }
}

// ============================================================================
// Runner
// ============================================================================
int main() {
  int passed = 0;
  int failed = 0;
  for (const TestCase& test : registry()) {
    failures_in_test = 0;
    first_failure.clear();
    test.body();
    if (failures_in_test == 0) {
      std::printf("PASS %s\n", test.name);
      passed++;
    } else {
      std::printf("FAIL %s: %d checks failed, first %s\n", test.name, failures_in_test, first_failure.c_str());
      failed++;
    }
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed == 0 && passed > 0 ? 0 : 1;
}
