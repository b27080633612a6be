# The router's wiring check on the spliced database: opens and dead ends.
puts "eco: check_wiring faults [check_wiring]"
