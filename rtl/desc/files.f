rtl/desc/desc_pkg.sv
rtl/desc/desc_ram.sv
rtl/desc/desc_cache.sv
rtl/desc/desc_sched.sv
rtl/desc/desc_slots.sv
rtl/desc/desc_reads.sv
rtl/desc/desc_done_fifo.sv
rtl/desc/desc_picks.sv
rtl/desc/desc_rows.sv
rtl/desc/desc_replay.sv
rtl/desc/desc_engine.sv
rtl/desc/desc_moderation.sv
rtl/desc/desc.sv
