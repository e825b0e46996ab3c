// ----------------------------------------------------------------------------
// ref_model.cpp  Transaction-level reference model of receive steering
// ----------------------------------------------------------------------------
#include "ref_model.h"

#include <algorithm>
#include <cmath>
#include <cstdio>

namespace tb {

const char* state_name(EntryState state)
{
    switch (state) {
    case EntryState::Free:          return "FREE";
    case EntryState::OpenUnmatched: return "OPEN_UNMATCHED";
    case EntryState::Matching:      return "MATCHING";
    case EntryState::OpenMatched:   return "OPEN_MATCHED";
    case EntryState::Done:          return "DONE";
    case EntryState::TimedOut:      return "TIMED_OUT";
    }
    return "?";
}

RefModel::RefModel(const ModelConfig& config) : config_(config), entries_(8192)
{
    for (int id = 0; id < 8192; id++)
        entries_[id].id = uint16_t(id);
    for (int c = 0; c < 8; c++) {
        last_post_[c]   = -1e18;
        last_return_[c] = -1e18;
    }
}

static bool is_open(EntryState state)
{
    return state == EntryState::OpenUnmatched || state == EntryState::Matching ||
           state == EntryState::OpenMatched;
}

// Generation compare modulo 32
static int generation_order(uint8_t packet_gen, uint8_t entry_gen)
{
    int difference = (packet_gen - entry_gen) & 0x1F;
    if (difference == 0)
        return 0;
    return difference < 16 ? 1 : -1;
}

// ============================================================================
// Timer
// ============================================================================

double RefModel::expiry_nominal(const Entry& entry) const
{
    if (config_.timeout_epochs == 0)
        return 1e300;
    if (!config_.exact_sweep)
        return entry.start + config_.timeout_epochs * epoch_ps();

    // Visit of this ID in the epoch TIMEOUT after the start epoch
    double start_epoch = std::floor((entry.start - config_.sweep_origin_ps) / epoch_ps());
    return config_.sweep_origin_ps + (start_epoch + config_.timeout_epochs) * epoch_ps() +
           entry.id * config_.core_period_ps;
}

// The sweep reached the entry while its header was in the match engine: the
// result consumes the receive or slot and completes incomplete, unwritten
void RefModel::expired_match(Entry& entry, int port, const FabricPacket& packet, double time)
{
    const MatchHeader& m = packet.match;
    MessageRecord& record = records[entry.record];
    counters.timeouts++;
    CompletionFields& c = record.completion;
    c = CompletionFields();
    c.context   = entry.context;
    c.timed_out = true;
    c.msg_id    = record.msg_id;
    c.gen       = entry.gen;
    c.source    = entry.source;
    if (entry.limit || entry.cookie || entry.unexpected) {
        c.unexpected = entry.unexpected;
        c.truncated  = entry.truncated;
        c.cookie     = entry.cookie;
        c.length     = uint16_t(entry.limit);
        c.tag        = m.tag;
        ack(port, packet);
    } else {
        c.unmatched = true;
    }
    // A timer completion, so the message done goes to both ports
    parked_total_ -= int(entry.parked.size());
    entry.parked.clear();
    entry.parked_time.clear();
    entry.last_port = -1;
    finish(entry, time, true);
}

// The sweep visits an entry once per epoch at a phase the testbench does not
// know, so expiry falls anywhere from one epoch before to one after nominal.
void RefModel::check_timer_window(Entry& entry, double time)
{
    if (!is_open(entry.state) || config_.timeout_epochs == 0)
        return;
    double nominal = expiry_nominal(entry);
    double low  = nominal - epoch_ps() - config_.timer_guard_ps;
    double high = nominal + epoch_ps() + config_.timer_guard_ps;
    if (time >= low && time <= high)
        mark_ambiguous(entry, "event inside the expiry window");
}

void RefModel::expire_due(double time)
{
    while (!timers_.empty() && timers_.begin()->first <= time) {
        auto item = *timers_.begin();
        timers_.erase(timers_.begin());
        Entry& entry = entries_[item.second];
        double due = entry.forced_expiry >= 0 ? entry.forced_expiry : expiry_nominal(entry);
        if (is_open(entry.state) && std::fabs(due - item.first) < 1.0)
            expire(item.second, item.first);
    }
}

void RefModel::advance(double time)
{
    expire_due(time);
    now_ = std::max(now_, time);
}

void RefModel::set_timeout(double time, int epochs)
{
    advance(time);
    config_.timeout_epochs = epochs;
    timers_.clear();
    for (int id = 0; id < 8192; id++)
        if (is_open(entries_[id].state) && epochs > 0)
            timers_.emplace(expiry_nominal(entries_[id]), uint16_t(id));
}

// The device's own expiry, seen at its pins as a timed-out message done or
// completion, stands for the nominal one when it falls inside the window, so
// that an ID reused after it opens a new generation in the model as well
void RefModel::observed_expiry(double time, uint16_t msg_id, uint8_t gen)
{
    advance(time);
    Entry& entry = entries_[msg_id & 0x1FFF];
    if (!is_open(entry.state) || entry.gen != gen || config_.timeout_epochs == 0 || entry.forced_expiry >= 0)
        return;
    double nominal = expiry_nominal(entry);
    if (time < nominal - epoch_ps() - config_.timer_guard_ps || time > nominal + epoch_ps() + config_.timer_guard_ps)
        return;
    expire(msg_id, time);
}

void RefModel::expire(uint16_t msg_id, double time)
{
    Entry& entry = entries_[msg_id];
    entry.last_port = -1;
    MessageRecord& record = records[entry.record];
    counters.timeouts++;
    if (entry.state == EntryState::OpenUnmatched) {
        counters.unmatched_timeouts++;
        for (size_t k = 0; k < entry.parked.size(); k++)
            count_release(k < entry.parked_error.size() ? entry.parked_error[k] : 0);
        parked_total_ -= int(entry.parked.size());
        entry.parked.clear();
        entry.parked_time.clear();
        CompletionFields& c = record.completion;
        c = CompletionFields();
        c.context   = entry.context;
        c.timed_out = true;
        c.unmatched = true;
        c.msg_id    = msg_id;
        c.gen       = entry.gen;
        c.source    = entry.source;
    } else {
        CompletionFields& c = record.completion;
        c = CompletionFields();
        c.context    = entry.context;
        c.timed_out  = true;
        c.unexpected = entry.unexpected;
        c.truncated  = entry.truncated;
        c.msg_id     = msg_id;
        c.gen        = entry.gen;
        c.cookie     = entry.cookie;
        c.length     = uint16_t(entry.limit);
        c.packets    = entry.written;
        c.source     = entry.source;
        c.tag        = entry.tag;
    }
    finish(entry, time, true);
}

// ============================================================================
// Order of a parked packet and its header
// ============================================================================

// Steer issues headers ahead of data packets granted before them. A data
// packet can wait behind the 31 other packet buffers' host writes, about
// 10 us, and for as long as the host stops the link.
bool RefModel::order_free(double parked, double header) const
{
    if (header - parked < config_.order_window_ps)
        return true;
    for (const auto& stop : host_stops_)
        if (stop.first <= header && stop.second >= parked - config_.order_window_ps)
            return true;
    return false;
}

void RefModel::host_stopped(double time, bool stopped)
{
    if (stopped) {
        if (host_stops_.empty() || host_stops_.back().second < 1e300)
            host_stops_.emplace_back(time, 1e300);
    } else if (!host_stops_.empty() && host_stops_.back().second >= 1e300) {
        host_stops_.back().second = time;
    }
}

// ============================================================================
// Host side inputs
// ============================================================================

void RefModel::post(double time, const PostFields& fields)
{
    advance(time);
    int context = fields.context & 7;
    counters.posts++;
    post_credits[context]++;
    last_post_[context] = time;
    mark_recent_overflow(context, time);
    if (int(rings_[context].size()) >= config_.ring_capacity) {
        counters.posts_refused++;
        counters.context_refused[context]++;
        posts_refused.emplace_back(uint8_t(context), fields.cookie);
        if (sink) {
            sink->post_refused(uint8_t(context), fields.cookie);
            sink->post_credit(uint8_t(context));
        }
        return;
    }
    if (sink)
        sink->post_credit(uint8_t(context));
    counters.context_posts[context]++;
    rings_[context].push_back({fields, time});
}

void RefModel::overflow_return(double time, uint8_t context, uint64_t address)
{
    advance(time);
    context &= 7;
    last_return_[context] = time;
    mark_recent_overflow(context, time);
    int capacity = overflow_capacity_[context];
    if (int(overflow_[context].size()) >= capacity) {
        counters.returns_refused++;
        counters.context_returns_refused[context]++;
        returns_refused[context]++;
        return;
    }
    Slot slot;
    slot.address = address & ~uint64_t(0x3FFF);
    slot.index   = uint16_t(overflow_fill_[context]);
    slot.time    = time;
    overflow_fill_[context] = (overflow_fill_[context] + 1) % capacity;
    overflow_[context].push_back(slot);
}

// Positions wrap at the capacity, and a slot's cookie is its position
void RefModel::set_overflow_capacity(double time, int context, int capacity)
{
    advance(time);
    context &= 7;
    overflow_capacity_[context] = std::min(capacity, 64);
    overflow_fill_[context] = 0;
    overflow_[context].clear();
    last_return_[context] = time;
}

// A header that went to the overflow ring shortly before a post or slot
// return may have met them in the device
void RefModel::mark_recent_overflow(int context, double time)
{
    auto& users = overflow_users_[context];
    while (!users.empty() && users.front().first < time - config_.match_guard_ps)
        users.pop_front();
    for (auto& user : users) {
        MessageRecord& record = records[user.second];
        if (!record.ambiguous)
            record.why = "overflow outcome close to a post or return";
        record.ambiguous = true;
    }
}

// Receives posted in this span may have been lost by a host receive reset
void RefModel::receives_uncertain(double from, double to)
{
    for (auto& ring : rings_)
        for (Receive& receive : ring)
            if (receive.time >= from && receive.time <= to)
                receive.uncertain = true;
}

void RefModel::set_slot_limit(double time, int slots)
{
    advance(time);
    config_.park_slots = slots;
}

// A core reset loses every message, receive, slot and parked packet
void RefModel::reset_all(double time)
{
    advance(time);
    for (Entry& entry : entries_) {
        if (entry.record >= 0 && is_open(entry.state))
            mark_ambiguous(entry, "lost in a core reset");
        uint16_t id = entry.id;
        entry = Entry();
        entry.id = id;
    }
    for (int c = 0; c < 8; c++) {
        rings_[c].clear();
        overflow_[c].clear();
        overflow_capacity_[c] = 0;
        overflow_fill_[c] = 0;
    }
    timers_.clear();
    parked_total_ = 0;
    config_.timeout_epochs = 92;
}

// ============================================================================
// Fabric packets
// ============================================================================

void RefModel::ack(int port, const FabricPacket& packet)
{
    const PacketHeader& h = packet.header;
    acks[port & 1][packet_key(h.msg_id, h.gen, h.pkt_index)]++;
    if (sink)
        sink->ack(port & 1, h.msg_id, h.gen, h.pkt_index);
}

void RefModel::mark_ambiguous(Entry& entry, const std::string& why)
{
    if (entry.record < 0)
        return;
    MessageRecord& record = records[entry.record];
    if (!record.ambiguous)
        record.why = why;
    record.ambiguous = true;
}

void RefModel::open_entry(Entry& entry, const FabricPacket& packet, double time)
{
    const PacketHeader& h = packet.header;
    entry = Entry();
    entry.id        = h.msg_id;
    entry.state     = EntryState::OpenUnmatched;
    entry.gen       = h.gen;
    entry.context   = h.context;
    entry.pkt_count = h.pkt_count;
    entry.start     = time;
    entry.source    = h.source;

    // An entry freed by an uncorrectable error opens again from FREE, and a
    // packet of the same generation continues the same message at the host
    auto orphan = orphan_records_.find(h.msg_id);
    if (orphan != orphan_records_.end()) {
        int index = orphan->second;
        orphan_records_.erase(orphan);
        if (records[index].gen == h.gen) {
            entry.record = index;
            records[index].first_time = time;
            records[index].completed = false;
            if (config_.timeout_epochs > 0)
                timers_.emplace(expiry_nominal(entry), h.msg_id);
            return;
        }
    }
    MessageRecord record;
    record.msg_id     = h.msg_id;
    record.gen        = h.gen;
    record.context    = h.context;
    record.serial     = records.size();
    record.first_time = time;
    entry.record = int(records.size());
    records.push_back(record);
    records_by_id_[h.msg_id].push_back(entry.record);
    generation_uses_[h.msg_id][h.gen & 31]++;
    if (config_.timeout_epochs > 0)
        timers_.emplace(expiry_nominal(entry), h.msg_id);
}

void RefModel::packet(double time, int port, const FabricPacket& packet)
{
    advance(time);
    const PacketHeader& h = packet.header;
    Entry& entry = entries_[h.msg_id & 0x1FFF];

    // Stragglers sent on purpose
    auto waiting = straggler_waiting_.find(packet_key(h.msg_id, h.gen, h.pkt_index));
    if (waiting != straggler_waiting_.end()) {
        int index = waiting->second.front();
        waiting->second.pop_front();
        if (waiting->second.empty())
            straggler_waiting_.erase(waiting);
        waiting_by_id_[h.msg_id]--;
        straggler_commit(index, time, port, entry, packet);
    }

    // An uncorrectable entry drops the packet and is rewritten as FREE
    if (entry.uncorrectable) {
        (entry.uncorrectable == 1 ? counters.table_uncorrectable : counters.bitmap_uncorrectable)++;
        counters.dropped_uncorrectable++;
        if (entry.record >= 0 && is_open(entry.state))
            orphan_records_[entry.id] = entry.record;
        parked_total_ -= int(entry.parked.size());
        uint16_t id = entry.id;
        entry = Entry();
        entry.id = id;
        return;
    }
    if (!well_formed(packet)) {
        counters.protocol_errors++;
        return;
    }
    int order = entry.state == EntryState::Free ? 1 : generation_order(h.gen, entry.gen);

    // Older generation
    if (order < 0) {
        counters.stragglers++;
        counters.stale++;
        ack(port, packet);
        return;
    }

    // Newer generation
    if (order > 0) {
        if (is_open(entry.state)) {
            counters.protocol_errors++;
            return;
        }
        open_entry(entry, packet, time);
    }
    check_timer_window(entry, time);
    if (is_open(entry.state))
        entry.last_port = port & 1;
    records[entry.record].payloads[256u * h.pkt_index] = packet.payload;

    // Same generation, completed
    if (entry.state == EntryState::Done || entry.state == EntryState::TimedOut) {
        counters.stragglers++;
        ack(port, packet);
        records[entry.record].message_done++;
        if (sink)
            sink->message_done(port & 1, h.msg_id, h.gen, entry.state == EntryState::TimedOut);
        return;
    }

    // Same generation, open: context and packet count must agree
    if (h.context != entry.context || h.pkt_count != entry.pkt_count) {
        counters.protocol_errors++;
        return;
    }
    uint64_t bit = uint64_t(1) << h.pkt_index;
    if (entry.bitmap & bit) {
        counters.duplicates++;
        ack(port, packet);
        return;
    }
    if (packet.is_header()) {
        header(entry, port, packet, time);
        return;
    }
    if (entry.state == EntryState::OpenUnmatched) {
        if (parked_total_ >= config_.park_slots) {
            counters.park_drops++;
            return;
        }
        entry.bitmap |= bit;
        entry.parked.push_back(packet);
        entry.parked_error.push_back(sram_armed_);
        entry.parked_time.push_back(time);
        sram_armed_ = 0;
        parked_total_++;
        counters.parked++;
        counters.accepted++;
        ack(port, packet);
        return;
    }
    entry.bitmap |= bit;
    counters.accepted++;
    ack(port, packet);
    deliver(entry, packet);
    check_done(entry, time);
}

// Rules every packet must keep on its own
bool RefModel::well_formed(const FabricPacket& packet) const
{
    const PacketHeader& h = packet.header;
    if (h.pkt_count < 1 || h.pkt_count > 64 || h.pkt_index >= h.pkt_count || h.payload_len > 256)
        return false;
    if (h.pkt_index + 1 < h.pkt_count && h.payload_len != 256)
        return false;
    if (packet.is_header()) {
        int expected = packet.match.msg_length == 0 ? 1 : (packet.match.msg_length + 255) / 256;
        if (packet.match.source != h.source || expected != h.pkt_count || packet.match.msg_length > 16384)
            return false;
        if (h.pkt_count == 1 && h.payload_len != packet.match.msg_length)
            return false;
    }
    return true;
}

void RefModel::header(Entry& entry, int port, const FabricPacket& packet, double time)
{
    const PacketHeader& h = packet.header;
    const MatchHeader& m  = packet.match;
    int context = h.context & 7;

    // Ordered search from the ring head
    auto& ring = rings_[context];
    auto hit = ring.end();
    for (auto it = ring.begin(); it != ring.end(); ++it) {
        const PostFields& r = it->fields;
        if ((r.source_wild || r.source == m.source) && (r.tag_wild || r.tag == m.tag)) {
            hit = it;
            break;
        }
    }

    bool expires = config_.exact_sweep && config_.timeout_epochs > 0 && expiry_nominal(entry) >= time &&
                   expiry_nominal(entry) < time + config_.match_delay_ps;
    if (expires) {
        counters.timeouts_matching++;
        entry.limit = 0;
        entry.cookie = 0;
        entry.unexpected = false;
        if (hit != ring.end()) {
            entry.limit     = std::min<uint32_t>(m.msg_length, hit->fields.length);
            entry.truncated = m.msg_length > hit->fields.length;
            entry.cookie    = hit->fields.cookie;
            ring.erase(hit);
        } else if (!overflow_[context].empty()) {
            Slot slot = overflow_[context].front();
            overflow_[context].pop_front();
            entry.limit      = std::min<uint32_t>(m.msg_length, 16384);
            entry.cookie     = slot.index;
            entry.unexpected = true;
        }
        expired_match(entry, port, packet, time);
        return;
    }

    if (hit != ring.end()) {
        if (time - hit->time < config_.match_guard_ps)
            mark_ambiguous(entry, "post and header close together");
        if (hit->uncertain)
            mark_ambiguous(entry, "receive posted around a host link reset");
        entry.address   = hit->fields.address;
        entry.limit     = std::min<uint32_t>(m.msg_length, hit->fields.length);
        entry.truncated = m.msg_length > hit->fields.length;
        entry.cookie    = hit->fields.cookie;
        ring.erase(hit);
        counters.matched++;
        counters.context_matched[context]++;
    } else if (!overflow_[context].empty()) {
        Slot slot = overflow_[context].front();
        overflow_[context].pop_front();
        if (time - last_return_[context] < config_.match_guard_ps)
            mark_ambiguous(entry, "overflow return and header close together");
        entry.address    = slot.address;
        entry.limit      = std::min<uint32_t>(m.msg_length, 16384);
        entry.truncated  = m.msg_length > 16384;
        entry.cookie     = slot.index;
        entry.unexpected = true;
        overflow_users_[context].emplace_back(time, entry.record);
        counters.unexpected++;
        counters.context_unexpected[context]++;
    } else {
        if (time - last_return_[context] < config_.match_guard_ps)
            mark_ambiguous(entry, "overflow return and header close together");
        counters.header_drops++;
        overflow_users_[context].emplace_back(time, entry.record);
        counters.context_empty[context]++;
        records[entry.record].header_drops++;
        overflow_empty.emplace_back(uint8_t(context), h.msg_id);
        if (sink)
            sink->overflow_empty(uint8_t(context), h.msg_id);
        return;
    }

    // Matched or unexpected: write the header, then the parked chain. A
    // parked packet that waited in steer behind the header's arrival may
    // have been held or written instead
    for (double parked : entry.parked_time)
        if (order_free(parked, time))
            counters.parked_order_free++;
    records[entry.record].base = entry.address;
    records[entry.record].has_base = true;
    entry.state     = EntryState::OpenMatched;
    entry.tag       = m.tag;
    entry.pkt_count = h.pkt_count;
    entry.bitmap |= 1;
    counters.accepted++;
    ack(port, packet);
    deliver(entry, packet);
    if (!entry.parked.empty())
        entry.last_port = -1;
    for (size_t k = 0; k < entry.parked.size(); k++) {
        int error = k < entry.parked_error.size() ? entry.parked_error[k] : 0;
        if (error == 1)
            counters.sram_corrected++;
        if (error == 2) {
            counters.sram_uncorrectable++;
            continue;
        }
        if (error == 3) {
            counters.replay_skipped++;
            continue;
        }
        if (error == 4)
            continue;
        if (error >= 5) {
            count_release(error);
            continue;
        }
        counters.replayed++;
        deliver(entry, entry.parked[k]);
    }
    parked_total_ -= int(entry.parked.size());
    entry.parked.clear();
    entry.parked_time.clear();
    entry.parked_error.clear();
    check_done(entry, time);
}

void RefModel::deliver(Entry& entry, const FabricPacket& packet)
{
    MessageRecord& record = records[entry.record];
    uint32_t offset = 256u * packet.header.pkt_index;
    uint32_t length = uint32_t(packet.payload.size());
    if (offset < entry.limit)
        length = std::min(length, entry.limit - offset);
    else
        length = 0;
    if (length < packet.payload.size())
        counters.truncated++;
    if (length > 0) {
        Bytes data(packet.payload.begin(), packet.payload.begin() + length);
        record.writes[entry.address + offset] = data;
        if (sink)
            sink->write(entry.context, record.msg_id, entry.address + offset, data);
        entry.bytes_written += length;
        counters.writes++;
        counters.write_bytes += length;
    }
    entry.written++;
}

void RefModel::check_done(Entry& entry, double time)
{
    if (entry.state != EntryState::OpenMatched || entry.written < entry.pkt_count)
        return;
    MessageRecord& record = records[entry.record];
    CompletionFields& c = record.completion;
    c = CompletionFields();
    c.context    = entry.context;
    c.complete   = true;
    c.unexpected = entry.unexpected;
    c.truncated  = entry.truncated;
    c.msg_id     = record.msg_id;
    c.gen        = entry.gen;
    c.cookie     = entry.cookie;
    c.length     = uint16_t(entry.bytes_written);
    c.packets    = entry.written;
    c.source     = entry.source;
    c.tag        = entry.tag;
    finish(entry, time, false);
}

// A parked packet freed without a replay: released with its timed-out
// message, or behind a broken chain entry
void RefModel::count_release(int error)
{
    if (error == 5)
        counters.next_errors++;
    else if (error == 6)
        counters.next_released++;
    else
        counters.parked_freed++;
}

// Outcome of each injected error, as the interface gives it for an entry
// that no operation reads between the injection and the next packet
void RefModel::memory_error(double time, MemoryError error, uint16_t msg_id, uint32_t detail)
{
    advance(time);
    Entry& entry = entries_[msg_id & 0x1FFF];
    switch (error) {
    case MemoryError::TableSingle:
        counters.table_corrected++;
        break;
    case MemoryError::BitmapSingle:
        counters.bitmap_corrected++;
        break;
    case MemoryError::TableDouble:
        entry.uncorrectable = 1;
        break;
    case MemoryError::BitmapDouble:
        entry.uncorrectable = 2;
        break;
    case MemoryError::TimerSingle:
    case MemoryError::TimerDouble:
    case MemoryError::TimerActive:
        // Parity error or a start epoch moved far back: the entry expires at
        // its next sweep visit, within one epoch. The active bit cleared with
        // a start-epoch bit must be found as an error.
        if (error != MemoryError::TimerDouble)
            counters.timer_parity++;
        if (is_open(entry.state)) {
            entry.forced_expiry = time + 0.5 * epoch_ps();
            timers_.emplace(entry.forced_expiry, msg_id);
            MessageRecord& record = records[entry.record];
            record.expiry_low = time;
            record.expiry_high = time + epoch_ps();
        }
        break;
    case MemoryError::WrittenCleared:
        // The chain head is the newest parked packet, skipped by the replay
        if (!entry.parked_error.empty())
            entry.parked_error.back() = 3;
        break;
    case MemoryError::NextToItself:
        // The head slot names itself, so the chain ends there: the older
        // packets are neither replayed nor released
        for (size_t k = 0; k + 1 < entry.parked_error.size(); k++)
            entry.parked_error[k] = 4;
        break;
    case MemoryError::SourceTag:
    case MemoryError::SourceTagEven:
        // Parity per byte, found when the completion reads the word unless
        // a byte changed in two bits
        entry.source_tag_flip = detail;
        entry.source_tag_seen = error == MemoryError::SourceTag;
        break;
    case MemoryError::NextBroken:
        // The chain's entry at position detail from the head fails its
        // parity: the walk frees that slot unread and ends, and the slots
        // behind it are released without a replay
        for (size_t k = 0; k < entry.parked_error.size(); k++) {
            size_t position = entry.parked_error.size() - 1 - k;
            if (position == detail)
                entry.parked_error[k] = 5;
            else if (position > detail)
                entry.parked_error[k] = 6;
        }
        break;
    case MemoryError::SramSingle:
        sram_armed_ = 1;
        break;
    case MemoryError::SramDouble:
        sram_armed_ = 2;
        break;
    }
}

void RefModel::finish(Entry& entry, double time, bool timed_out)
{
    MessageRecord& record = records[entry.record];
    entry.state            = timed_out ? EntryState::TimedOut : EntryState::Done;
    record.completed       = true;
    record.completion_time = time;
    record.message_done++;
    record.done_timed_out = timed_out;
    record.done_both = entry.last_port < 0;
    counters.completions++;
    if (entry.source_tag_flip) {
        CompletionFields& c = record.completion;
        c.source_tag_error = entry.source_tag_seen;
        c.source ^= uint16_t(entry.source_tag_flip >> 16);
        if (!c.unmatched)
            c.tag ^= uint16_t(entry.source_tag_flip);
        if (entry.source_tag_seen)
            counters.source_tag_errors++;
        entry.source_tag_flip = 0;
    }
    if (sink) {
        sink->completion(record.completion);
        for (int p = 0; p < 2; p++)
            if (entry.last_port < 0 || entry.last_port == p)
                sink->message_done(p, record.msg_id, entry.gen, timed_out);
    }
}

// ============================================================================
// Soak accounting
// ============================================================================

void RefModel::soak_pool(int first, int count, int laps)
{
    pool_first_ = first;
    pool_count_ = count;
    pool_laps_  = laps;
}

int RefModel::generation(uint16_t msg_id) const
{
    const Entry& entry = entries_[msg_id & 0x1FFF];
    return entry.state == EntryState::Free ? -1 : entry.gen;
}

int RefModel::stragglers_waiting(uint16_t msg_id) const
{
    auto found = waiting_by_id_.find(msg_id);
    return found == waiting_by_id_.end() ? 0 : found->second;
}

void RefModel::straggler_sent(double time, int port, const FabricPacket& packet, int behind)
{
    const PacketHeader& h = packet.header;
    StragglerRecord straggler;
    straggler.key    = packet_key(h.msg_id, h.gen, h.pkt_index);
    straggler.port   = port & 1;
    straggler.behind = behind;
    straggler.sent   = time;
    auto ids = records_by_id_.find(h.msg_id);
    if (ids != records_by_id_.end())
        for (auto it = ids->second.rbegin(); it != ids->second.rend(); ++it)
            if (records[*it].gen == h.gen) {
                straggler.record = *it;
                break;
            }
    int index = int(stragglers.size());
    stragglers.push_back(straggler);
    straggler_waiting_[straggler.key].push_back(index);
    straggler_keys_.emplace(straggler.key, index);
    waiting_by_id_[h.msg_id]++;
}

// Outcome 8 or 9 of the specification, section 8.2, is the only discard a
// straggler may take. From its commit on, no packet of its message may be
// written.
void RefModel::straggler_commit(int index, double time, int port, const Entry& entry, const FabricPacket& packet)
{
    StragglerRecord& straggler = stragglers[size_t(index)];
    const PacketHeader& h = packet.header;
    straggler.committed = time;
    straggler.port      = port & 1;
    straggler.state     = entry.state;
    bool older = entry.state != EntryState::Free && generation_order(h.gen, entry.gen) < 0;
    bool after_done = (entry.state == EntryState::Done || entry.state == EntryState::TimedOut) && h.gen == entry.gen;
    if (entry.uncorrectable) {
        straggler.outcome = 21;
    } else if (!well_formed(packet)) {
        straggler.outcome = 10;
    } else if (older) {
        straggler.outcome = 8;
        straggler.found_behind = (entry.gen - h.gen) & 31;
    } else if (after_done) {
        straggler.outcome = 9;
        straggler.found_behind = 0;
    }
    if (straggler.record >= 0) {
        records[size_t(straggler.record)].payloads[256u * h.pkt_index] = packet.payload;
        auto closed = closed_.find(straggler.record);
        if (closed == closed_.end() || closed->second > time)
            closed_[straggler.record] = time;
    }
}

void RefModel::observed_ack(double time, int port, uint16_t msg_id, uint8_t gen, uint8_t index)
{
    auto range = straggler_keys_.equal_range(packet_key(msg_id, gen, index));
    for (auto it = range.first; it != range.second; ++it) {
        StragglerRecord& straggler = stragglers[size_t(it->second)];
        if (straggler.committed >= 0 && straggler.committed <= time && straggler.acknowledged < 0 &&
            straggler.port == (port & 1)) {
            straggler.acknowledged = time;
            return;
        }
    }
}

void RefModel::host_completion(double time, const CompletionFields& completion)
{
    if (!completion.timed_out)
        return;
    observed_expiry(time, completion.msg_id, completion.gen);
    auto ids = records_by_id_.find(completion.msg_id);
    if (ids == records_by_id_.end())
        return;
    for (auto it = ids->second.rbegin(); it != ids->second.rend(); ++it) {
        const MessageRecord& record = records[size_t(*it)];
        if (record.gen == completion.gen && record.completed && record.completion.timed_out) {
            auto closed = closed_.find(*it);
            if (closed == closed_.end() || closed->second > time)
                closed_[*it] = time;
            return;
        }
    }
}

// A write carrying a packet of a timed-out message after its completion, or
// after one of its stragglers reached the device, is a straggler written.
// Buffers are 16 KB aligned, so the offset in the buffer names the packet. A
// write that another generation of the ID expects at that address with that
// data is that generation's own.
void RefModel::host_write(double time, uint16_t msg_id, uint64_t address, const Bytes& data)
{
    writes_compared_++;
    auto ids = records_by_id_.find(msg_id);
    if (data.empty() || ids == records_by_id_.end())
        return;
    uint32_t offset = uint32_t(address & 0x3FFF);
    for (int r : ids->second) {
        auto closed = closed_.find(r);
        if (closed == closed_.end() || time <= closed->second)
            continue;
        const MessageRecord& record = records[size_t(r)];
        auto payload = record.payloads.find(offset);
        if (payload == record.payloads.end() || data.size() > payload->second.size() ||
            !std::equal(data.begin(), data.end(), payload->second.begin()))
            continue;
        bool own = false;
        for (int other : ids->second) {
            if (other == r)
                continue;
            auto write = records[size_t(other)].writes.find(address);
            own = own || (write != records[size_t(other)].writes.end() && write->second == data);
        }
        if (own)
            continue;
        bool sent = false;
        auto range = straggler_keys_.equal_range(packet_key(msg_id, record.gen, uint8_t(offset / 256)));
        for (auto it = range.first; it != range.second; ++it)
            sent = sent || (stragglers[size_t(it->second)].committed >= 0 &&
                            stragglers[size_t(it->second)].committed < time);
        if (++late_writes_ > 50)
            continue;
        char text[240];
        snprintf(text, sizeof text,
                 "%s id %u gen %u packet %u written at %.3f us to 0x%012llx, after its message timed out "
                 "(closed at %.3f us)",
                 sent ? "straggler" : "packet of", msg_id, record.gen, offset / 256, time / 1e6,
                 (unsigned long long)address, closed->second / 1e6);
        failures.push_back(text);
    }
}

std::vector<std::string> RefModel::soak_check() const
{
    std::vector<std::string> out = failures;
    char text[240];

    // Every ID of the pool through all 32 generations the required times
    int short_ids = 0;
    for (int id = pool_first_; id < pool_first_ + pool_count_; id++) {
        auto uses = generation_uses_.find(uint16_t(id));
        int laps = 0, gen = 0;
        if (uses != generation_uses_.end()) {
            const auto& counts = uses->second;
            gen = int(std::min_element(counts.begin(), counts.end()) - counts.begin());
            laps = counts[size_t(gen)];
        }
        if (laps < pool_laps_ && ++short_ids <= 8) {
            snprintf(text, sizeof text, "ID %d opened generation %d %d times, %d laps required", id, gen, laps,
                     pool_laps_);
            out.push_back(text);
        }
    }
    if (short_ids > 8)
        out.push_back(std::to_string(short_ids) + " IDs of the pool short of their laps");

    // Every straggler committed, discarded and acknowledged
    int listed = 0;
    for (const StragglerRecord& s : stragglers) {
        unsigned id = s.key >> 11, gen = (s.key >> 6) & 31, index = s.key & 63;
        const char* why = nullptr;
        if (s.committed < 0)
            why = "was never committed";
        else if (s.outcome != 8 && s.outcome != 9)
            why = "was not discarded as a straggler";
        else if (s.acknowledged < 0)
            why = "was discarded by the model but never acknowledged";
        if (!why)
            continue;
        if (++listed > 20)
            continue;
        std::string found = s.committed < 0 ? "" : std::string(", found ") + state_name(s.state);
        snprintf(text, sizeof text, "straggler id %u gen %u packet %u (%d behind, sent at %.3f us%s) %s", id, gen,
                 index, s.behind, s.sent / 1e6, found.c_str(), why);
        out.push_back(text);
    }
    if (listed > 20)
        out.push_back(std::to_string(listed) + " stragglers failed in all");
    return out;
}

std::vector<std::pair<std::string, std::string>> RefModel::soak_report() const
{
    std::vector<std::pair<std::string, std::string>> lines;
    char text[400];
    if (pool_count_ > 0) {
        int least = 1 << 30, most = 0, laps = 1 << 30, worst = -1;
        for (int id = pool_first_; id < pool_first_ + pool_count_; id++) {
            auto uses = generation_uses_.find(uint16_t(id));
            int total = 0, low = 0;
            if (uses != generation_uses_.end()) {
                for (int count : uses->second)
                    total += count;
                low = *std::min_element(uses->second.begin(), uses->second.end());
            }
            least = std::min(least, total);
            most = std::max(most, total);
            if (low < laps) {
                laps = low;
                worst = id;
            }
        }
        snprintf(text, sizeof text,
                 "IDs %d to %d, %d to %d messages per ID, generation laps min %d (ID %d), %d required",
                 pool_first_, pool_first_ + pool_count_ - 1, least, most, laps, worst, pool_laps_);
        lines.emplace_back("pool", text);
    }
    if (pool_count_ == 0 && stragglers.empty())
        return lines;

    int committed = 0, discarded = 0, older = 0, after_done = 0, acknowledged = 0;
    int by_behind[32] = {};
    std::map<std::string, int> by_state;
    for (const StragglerRecord& s : stragglers) {
        committed += s.committed >= 0;
        acknowledged += s.acknowledged >= 0;
        if (s.outcome == 8 || s.outcome == 9) {
            discarded++;
            (s.outcome == 8 ? older : after_done)++;
            by_behind[s.found_behind & 31]++;
            by_state[state_name(s.state)]++;
        }
    }
    snprintf(text, sizeof text,
             "%zu sent, %d committed, %d discarded (%d older generation, %d straggler done), %d acknowledged, "
             "%llu written",
             stragglers.size(), committed, discarded, older, after_done, acknowledged,
             (unsigned long long)late_writes_);
    lines.emplace_back("stragglers", text);
    std::string ages;
    for (int behind = 0; behind < 32; behind++)
        if (by_behind[behind])
            ages += (ages.empty() ? "" : ", ") + std::to_string(behind) + ": " + std::to_string(by_behind[behind]);
    lines.emplace_back("straggler ages", "generations behind the entry (difference 32 - age) " + ages);
    std::string states;
    for (const auto& state : by_state)
        states += (states.empty() ? "" : ", ") + state.first + " " + std::to_string(state.second);
    lines.emplace_back("straggler found", states);
    snprintf(text, sizeof text, "%llu (%llu matched, %llu unmatched), %llu parked packets freed",
             (unsigned long long)counters.timeouts,
             (unsigned long long)(counters.timeouts - counters.unmatched_timeouts),
             (unsigned long long)counters.unmatched_timeouts, (unsigned long long)counters.parked_freed);
    lines.emplace_back("timeouts", text);
    snprintf(text, sizeof text, "%llu of %llu accepted packets (%.1f%%), %llu duplicates",
             (unsigned long long)counters.parked, (unsigned long long)counters.accepted,
             100.0 * double(counters.parked) / double(std::max<uint64_t>(1, counters.accepted)),
             (unsigned long long)counters.duplicates);
    lines.emplace_back("parked", text);
    snprintf(text, sizeof text, "%llu host writes compared, %llu of a timed-out message's packet after its completion",
             (unsigned long long)writes_compared_, (unsigned long long)late_writes_);
    lines.emplace_back("late writes", text);
    return lines;
}

}  // namespace tb
