# Hold branches behind clock gates on release 1.3

# Bind a checker to every gated register of the 1.3 RTL with a hold branch,
# and run every block run (with +hold_in_reset) and every pair run. The
# registers whose load condition equals their gate's enable must never see
# an edge without it, and two copies with a widened gate must be caught.
.PHONY: hold_dead
hold_dead:
	bash scripts/hold_dead.sh
