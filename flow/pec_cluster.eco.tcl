# B1: each PE queue's credit_ok asks for one credit, not two. With a 3-bit credit count,
# count >= 1 is the base revision's count >= 2 or bit 0, so every compare gets an inverter and a
# NAND of spares: credit_ok = nand(not credit_ok_a0, not count[0]), the latter from the QN of
# the count's bit-0 register.
set queues {
  gen_weight_queue[0].u_queue.gen_reader[0]
  gen_weight_queue[1].u_queue.gen_reader[0]
  gen_weight_queue[2].u_queue.gen_reader[0]
  u_act_queue.gen_reader[0]
  u_act_queue.gen_reader[1]
  u_act_queue.gen_reader[2]
}
foreach queue $queues {
  set compare [find_net $queue.credit_ok]
  set count_bit [find_register "$queue.credits_q\[0\]"]
  lassign [inst_center $count_bit] x y

  set invert [take_spare INVx1_* $x $y]
  set nand [take_spare NAND2x1_* $x $y]
  set compare_n [new_net $queue.credit_ok_a0_n]
  set one_credit [new_net $queue.credit_ok_b1]

  set loads {}
  foreach iterm [$compare getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  if {[llength $loads] == 0} {
    error "eco: $queue.credit_ok has no load"
  }
  foreach load $loads {
    rewire {*}$load $one_credit
  }

  rewire $invert A $compare
  rewire $invert Y $compare_n
  rewire $nand A $compare_n
  rewire $nand B [pin_net $count_bit QN]
  rewire $nand Y $one_credit
}
