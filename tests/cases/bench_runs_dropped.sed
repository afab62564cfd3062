/"+test=fragments,monitor_records",/d
