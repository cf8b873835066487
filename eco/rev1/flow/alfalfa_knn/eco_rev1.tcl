# Alfalfa-KNN top ECO, metal revision 1: STATUS.BUS_ERROR and PARAM.REV on the spares of two east islands
# The spares are found by name. Every logic net that the change taps is named with the instance that
# drives it in the release 1.2 layout, and the script stops if a driver differs, since a net name of
# synthesis or repair means nothing on another base.

set block [ord::get_db_block]
set eco_cells {}
set eco_nets {}

proc eco_net {name driver pin} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name on this base" }
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend found "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  # instance names of the database escape their brackets
  set found [string map {\\ {}} $found]
  if {$found ne [list "$driver/$pin"]} { error "eco: net $name is driven by $found, not $driver/$pin" }
  lappend ::eco_nets $net
  return $net
}

proc eco_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  lappend ::eco_nets $net
  return $net
}

proc eco_spare {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no spare $name" }
  if {[[$inst getMaster] getName] ne $master} { error "eco: $name is [[$inst getMaster] getName], not $master" }
  $inst setDoNotTouch 0
  lappend ::eco_cells $inst
  return $inst
}

# Moves one pin to a net. The net that the pin leaves (an island's tie net, or a net whose load moves to
# a spare's output) is routed again too.
proc eco_join {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[lsearch -exact $::eco_nets $old] < 0} { lappend ::eco_nets $old }
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
}

# taps on the 1.2 logic
set reset [eco_net net2485 load_slew2502 Y]
set error_first_n [eco_net net2492 {u_regs.u_ahb_regs.error_first$_SDFF_PP0_} QN]
set write_phase_n [eco_net _02159_ {u_regs.u_ahb_regs.write_phase$_SDFF_PP0_} QN]
set hwdata_4_n [eco_net _06021_ _11294_ Y]
set index_2 [eco_net _05519_ _10628_ Y]
set index_1_n [eco_net _00056_ {u_regs.u_ahb_regs.phase_index[1]$_DFF_P_} QN]
set index_0 [eco_net _05511_ _10620_ Y]
set index_low_01 [eco_net _05522_ _10631_ Y]
set read_index_2 [eco_net _05520_ _10629_ Y]
set read_status [eco_net _05523_ _10632_ Y]
set hrdata_4_select [eco_net net3850 _10661_ Y]
set hrdata_24_select [eco_net net3552 _10722_ Y]
set scan_previous [eco_net _02005_ {u_regs.u_config_send.hold[21]$_DFFE_PP_} QN]
set scan_enable [eco_net net5085 rebuffer5102 Y]
set aborted [$block findInst {u_regs.u_ahb_regs.aborted$_SDFFE_PP0P_}]
set hrdata_4_buffer [$block findInst load_slew3860]
set hrdata_24_buffer [$block findInst load_slew3564]

# new nets
set bus_error_n [eco_new_net eco_bus_error_n]
set bus_error [eco_new_net eco_bus_error]
set bus_error_next [eco_new_net eco_bus_error_next]
set write_bit_4 [eco_new_net eco_write_bit_4]
set clear_or_reset [eco_new_net eco_bus_error_clear]
set hrdata_4 [eco_new_net eco_hrdata_4]
set param_index [eco_new_net eco_param_index]
set hrdata_24 [eco_new_net eco_hrdata_24]

# BUS_ERROR register, island spiner0c1
# The flop keeps its hclk leaf from release 1.2, which no clock gate drives. It holds bus_error, so
# its QN is bus_error_n, and it joins the hclk chain between hold[21] and aborted.
set flop [eco_spare spare_spiner0c1_9 SDFHx1_ASAP7_75t_L]
eco_join $flop D $bus_error_next
eco_join $flop SI $scan_previous
eco_join $flop SE $scan_enable
eco_join $flop QN $bus_error_n
eco_join $aborted SI $bus_error_n

# write of STATUS with hwdata[4] set: wp & hwdata[4] & index[2] & !index[1] & index[0], or reset
set nor [eco_spare spare_spiner0c1_4 NOR2x1_ASAP7_75t_L]
eco_join $nor A $hwdata_4_n
eco_join $nor B $write_phase_n
eco_join $nor Y $write_bit_4
set clear [eco_spare spare_spiner0c1_6 AO32x1_ASAP7_75t_L]
eco_join $clear A1 $write_bit_4
eco_join $clear A2 $index_2
eco_join $clear A3 $index_low_01
eco_join $clear B1 $reset
eco_join $clear B2 $reset
eco_join $clear Y $clear_or_reset

# next state: !((reset | !error_first) & (bus_error_n | clear | reset)), so a new error wins a clear
set next [eco_spare spare_spiner0c1_5 OAI22x1_ASAP7_75t_L]
eco_join $next A1 $reset
eco_join $next A2 $error_first_n
eco_join $next B1 $bus_error_n
eco_join $next B2 $clear_or_reset
eco_join $next Y $bus_error_next

# STATUS bit 4 into hrdata[4], ahead of the output's buffer chain
set invert [eco_spare spare_spiner0c1_1 INVx2_ASAP7_75t_L]
eco_join $invert A $bus_error_n
eco_join $invert Y $bus_error
set read_bit_4 [eco_spare spare_spiner0c1_7 AO22x1_ASAP7_75t_L]
eco_join $read_bit_4 A1 $read_status
eco_join $read_bit_4 A2 $bus_error
eco_join $read_bit_4 B1 $hrdata_4_select
eco_join $read_bit_4 B2 $hrdata_4_select
eco_join $read_bit_4 Y $hrdata_4
eco_join $hrdata_4_buffer A $hrdata_4

# PARAM.REV = 1 into hrdata[24], island spiner1c1: read & index == 6
set index_6 [eco_spare spare_spiner1c1_4 NOR2x1_ASAP7_75t_L]
eco_join $index_6 A $index_0
eco_join $index_6 B $index_1_n
eco_join $index_6 Y $param_index
set read_rev [eco_spare spare_spiner1c1_7 AO22x1_ASAP7_75t_L]
eco_join $read_rev A1 $read_index_2
eco_join $read_rev A2 $param_index
eco_join $read_rev B1 $hrdata_24_select
eco_join $read_rev B2 $hrdata_24_select
eco_join $read_rev Y $hrdata_24
eco_join $hrdata_24_buffer A $hrdata_24

# neighbor skew, u_tile_7 and u_tile_8
# Sign-off puts u_tile_8's clock pin 11.5 ps ahead of u_tile_7's, over the 10 ps that the hop budgets
# allow. An open-ended M3 branch of about 40 um on u_tile_8's leaf net loads its leaf buffer and delays
# that tile alone. The router draws the branch to a temporary pin on M3 in the channel north of the leaf
# buffer, and the stage removes the pin after routing. The leaf's own wire, with its M5 jog at the tile's
# pin, stays as it is.
set tile_clock [[$block findInst u_tile_8] findITerm clk]
set stub_net [$tile_clock getNet]
set stub_end [odb::dbBTerm_create $stub_net eco_stub_u_tile_8]
$stub_end setIoType INPUT
set stub_pin [odb::dbBPin_create $stub_end]
set stub_x [expr {round(240.345 * [$block getDbUnitsPerMicron])}]
set stub_y [expr {round(193.100 * [$block getDbUnitsPerMicron])}]
odb::dbBox_create $stub_pin [[ord::get_db_tech] findLayer M3] [expr {$stub_x - 9}] [expr {$stub_y - 9}] \
  [expr {$stub_x + 9}] [expr {$stub_y + 9}]
$stub_pin setPlacementStatus FIRM
set eco_extended [list $stub_net]
set eco_temporary [list $stub_end]
