-- Model with an unparsed line

var
  count: 0..3;

startstate begin
  count := 0;
end;

rule "count" count < 3 ==> begin
  count := count + ;
end;
