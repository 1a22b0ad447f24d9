# LAYOUT BACK END
# The stages after placement run in the place and route tool, one script a session.
BACKEND_THREADS ?= $(or $(FLOW_THREADS),8)
BACKEND_RUN = FLOW_THREADS=$(BACKEND_THREADS) laypnr -exit -no_splash

# A log of a stage fails when a constraint names nothing or an error ended the script.
BACKEND_LOG_STOP = \[WARNING STA-[0-9]+\] .*(not found|does nothing)|^\[ERROR |^Error: 
backend_log_check = if grep -E '$(BACKEND_LOG_STOP)' $(1); then echo "$(1): the stage stopped or a constraint matches nothing" >&2; exit 1; fi

# The routing stage asks this hook whether an overflow against the derated capacity still routes.
ROUTE_CHECK_HOOK := tools/hooks/route_check.tcl
export ROUTE_CHECK_HOOK
