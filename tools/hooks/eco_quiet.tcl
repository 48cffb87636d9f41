# laypnr timing without crosstalk for the ECO's reports

set_signoff_aim -off
puts "eco: crosstalk timing off for the reports"
