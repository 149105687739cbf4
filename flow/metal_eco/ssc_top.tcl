# ITEM B: ERR_STATUS.LOST
# The group beside the APB slave whose flip-flop is on pclk gives the LOST
# register and the gates around it. Net names are those of the base's
# netlist, whose functions are:
#   _12960_  not (write of ERR_STATUS)
#   _12967_  not clear_info, the OR3 over the cleared ORDER and ALIGN bits
#   _12956_  error_take
#   _12968_  not record, behind the AO221 that reads _12967_
#   _12853_, _12854_, _12828_  the OR3 over them is not (read setup in
#            the map), whose net runs on M5, so the read is formed anew
#   _12958_  not (address bits 3 and 2)
#   _12872_  not the old read data of bit 2
#   _12792_  the APB reset's synchronized release
# Spare gates stand in for others where the group has one of a kind: a
# NOR2 with both inputs joined is an inverter, an OAI22 with its inputs
# joined in pairs or a NAND3 with two joined a NAND2, an AOI22 or AOI21
# whose last inputs stay tied a NAND2, and an AO22 likewise an AND2. The
# read needs a second NOR3, from the next group.
set irq [eco_inst {u_apb.irq_q$_DFF_P_}]
set read_data [eco_inst {u_apb.prdata_q\[2\]$_SDFF_PP0_}]
foreach {net driver} {_12960_ _22899_ _12967_ _22906_ _12956_ _22895_ _12968_ _22907_ _12853_ _22792_
    _12854_ _22793_ _12828_ _22767_ _12958_ _22897_ _12872_ _22811_ _12792_ _22731_ net8800 input8800
    net8784 input8784} {
  set found ""
  foreach iterm [[eco_net $net] getITerms] {
    if {[$iterm isOutputSignal]} {
      set found [[$iterm getInst] getName]
    }
  }
  if {$found ne $driver} {
    eco_fail "$net is driven by '$found', not $driver"
  }
}

set group [eco_group_near $irq pclk]
set flop [eco_inst spare_${group}_flop]
set lost_n [[$flop findITerm QN] getNet]

# LOST and the interrupt
set inverter [eco_spare $group INVx1_ASAP7_75t_L]
eco_connect $inverter A [$lost_n getName]
eco_connect $inverter Y eco_lost
eco_connect [eco_inst _25187_] B3 eco_lost

# LOST kept: LOST and not a write of 1 to bit 2
set inverter [eco_spare $group INVx2_ASAP7_75t_L]
eco_connect $inverter A net8800
eco_connect $inverter Y eco_pwdata2_n
set kept [eco_spare $group OAI21x1_ASAP7_75t_L]
eco_connect $kept A1 _12960_
eco_connect $kept A2 eco_pwdata2_n
eco_connect $kept B eco_lost
eco_connect $kept Y eco_lost_kept_n

# clear_info also waits for LOST, so every reader of _12967_ moves to the
# new net
set inverter [eco_spare $group NOR2x1_ASAP7_75t_L]
eco_connect $inverter A _12967_
eco_connect $inverter B _12967_
eco_connect $inverter Y eco_clear_info
set clear [eco_spare $group NAND2x1_ASAP7_75t_L]
eco_connect $clear A eco_clear_info
eco_connect $clear B eco_lost_kept_n
eco_connect $clear Y eco_clear_info_n
eco_connect [eco_inst _22907_] B2 eco_clear_info_n
eco_connect [eco_inst _25127_] A eco_clear_info_n

# next LOST: out of reset, and kept or an event taken but not recorded
set unrecorded [eco_spare $group OAI22x1_ASAP7_75t_L]
eco_connect $unrecorded A1 _12956_
eco_connect $unrecorded A2 _12956_
eco_connect $unrecorded B1 _12968_
eco_connect $unrecorded B2 _12968_
eco_connect $unrecorded Y eco_unrecorded_n
set set_or_kept [eco_spare $group AOI21x1_ASAP7_75t_L]
eco_connect $set_or_kept A1 eco_lost_kept_n
eco_connect $set_or_kept A2 eco_unrecorded_n
eco_connect $set_or_kept Y eco_lost_set
set next [eco_spare $group AO22x2_ASAP7_75t_L]
eco_connect $next A1 _12792_
eco_connect $next A2 eco_lost_set
eco_connect $next Y eco_lost_next
eco_connect $flop D eco_lost_next

# read data bit 2: the old value, or LOST in a read of ERR_STATUS
set lost_word [eco_spare $group NOR3x1_ASAP7_75t_L]
eco_connect $lost_word A _12958_
eco_connect $lost_word B net8784
eco_connect $lost_word C [$lost_n getName]
eco_connect $lost_word Y eco_lost_word
set other [eco_group_near $read_data "" $group]
set read [eco_spare $other NOR3x1_ASAP7_75t_L]
eco_connect $read A _12853_
eco_connect $read B _12854_
eco_connect $read C _12828_
eco_connect $read Y eco_read
set both [eco_spare $group NAND3x1_ASAP7_75t_L]
eco_connect $both A eco_read
eco_connect $both B eco_lost_word
eco_connect $both C eco_lost_word
eco_connect $both Y eco_read_lost_n
set value [eco_spare $group AOI22x1_ASAP7_75t_L]
eco_connect $value A1 _12872_
eco_connect $value A2 eco_read_lost_n
eco_connect $value Y eco_prdata2
eco_connect $read_data D eco_prdata2
