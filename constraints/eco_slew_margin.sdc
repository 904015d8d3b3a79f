# Constraints of the fourth ECO round: the functional constraints with the slew limit 10% under the library's
# 320 ps. Each round routes every signal net again, and the third round's reroute took a scan enable leaf from
# under the limit to 343 ps at FF. Judged at 288 ps, the round also splits or sizes the nets that stood between
# 288 and 320 ps, so that the reroute leaves them under 320 ps. Only the fourth ECO round reads this file; the
# sign-off run and the hand-off views judge the library's limit.
source constraints/func.sdc
set_max_transition 288 [current_design]
