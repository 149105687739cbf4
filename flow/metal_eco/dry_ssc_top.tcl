# ONE-SPARE DRY RUN OF THE TOP
# One spare inverter of the APB group on pclk takes the write strobe of
# ERR_STATUS at its input, as the ECO's edit does; its output stays open,
# so the logic is the base's.
set irq [eco_inst {u_apb.irq_q$_DFF_P_}]
set group [eco_group_near $irq pclk]
set inverter [eco_spare $group INVx1_ASAP7_75t_L]
eco_connect $inverter A _12960_
