# ============================================================================
# spares.tcl  Slice spare cells after the first placement
# ============================================================================

source [file dirname [info script]]/../common/procs.tcl
source $flow_common_dir/scan.tcl
source $flow_common_dir/spares.tcl

load_stage 5_scan_stitch

# Name, registers that locate the region, threshold, layout and count of
# each type. The unpacker group is the stepping B0 patch as mapped onto the
# spare types against its timing budget (147 cells: inv 53, nand2 39,
# mux2 16, nor2 17, oai21 14, aoi21 7, xnor2 1), with a quarter more of each
# type for the choice of binding, and at least four of every other gate type.
# It is in SLVT, because the patch lands on the bit-pointer loop and a
# metal-only change cannot swap a threshold later. Each spread group holds
# one unknown fix of about 40 gates.
set slice_spare_regions {
  unpacker   {u_decoder.u_unpacker.pointer* u_decoder.u_unpacker.shift_pointer*
              u_decoder.u_unpacker.subblock*} SL dense
             {inv 67 nand2 50 nor2 22 aoi21 9 oai21 18 aoi22 4 oai22 4 xor2 4
              xnor2 4 mux2 20 buf 6 bufx4 6 flop 2}
  tag_miss   {u_tag_miss.*} R spread
             {inv 8 nand2 6 nor2 6 aoi21 3 oai21 3 aoi22 2 oai22 2 xor2 2
              xnor2 2 mux2 2 buf 2 bufx4 1 flop 1}
  bank_write {u_banks.g_write*} R spread
             {inv 8 nand2 6 nor2 6 aoi21 3 oai21 3 aoi22 2 oai22 2 xor2 2
              xnor2 2 mux2 2 buf 2 bufx4 1 flop 1}
  predict    {u_decoder.u_predict.*} R spread
             {inv 8 nand2 6 nor2 6 aoi21 3 oai21 3 aoi22 2 oai22 2 xor2 2
              xnor2 2 mux2 2 buf 2 bufx4 1 flop 1}
}

insert_spares $slice_spare_regions clk

check_stage 5_spares
save_stage 5_spares
