s/ & !old_fill_in_flight()$//
